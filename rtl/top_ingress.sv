// Ingress of chunks. A header is held until MODE allows it and its index bank and lane half are
// free. It then goes to the search partition as the descriptor, the index beats follow as loader
// items, and data word d goes to lane d mod 4. Once every lane has returned all of its write
// credits the data-done item is sent, ahead of any loader item of the next chunk, whose header
// and index beats may already be on their way. Resources are freed in order by the merge's
// chunk-complete pulses.

module top_ingress (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,

  input  logic [1:0]        list_format,
  input  logic              ingress_enable,

  input  logic [255:0]      s_axis_tdata,
  input  logic              s_axis_tvalid,
  output logic              s_axis_tready,

  output logic              load_valid,
  output logic [1:0]        load_kind,
  input  logic              credit_load,

  output logic [3:0]        wr_valid,
  output logic [7:0]        wr_row,
  input  logic [3:0]        credit_wr,

  output logic [255:0]      beat_data,

  input  logic              chunk_done
);

  typedef enum logic [1:0] {
    Header = 2'd0,
    Index  = 2'd1,
    Data   = 2'd2
  } phase_t;

  // Local reset and input registers
  logic       reset_n;
  logic       credit_load_seen;
  logic [3:0] credit_wr_seen;
  logic       chunk_done_seen;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credit_load_seen <= 1'b0;
      credit_wr_seen <= 4'd0;
      chunk_done_seen <= 1'b0;
    end else begin
      credit_load_seen <= credit_load;
      credit_wr_seen <= credit_wr;
      chunk_done_seen <= chunk_done;
    end
  end

  // Input register slice
  logic         main_valid;
  logic [255:0] main_data;
  logic         skid_valid;
  logic [255:0] skid_data;
  logic         accept;
  logic         advance;
  logic         main_free;
  logic         skid_valid_next;

  assign accept = s_axis_tvalid && s_axis_tready;
  assign main_free = !main_valid || advance;
  assign skid_valid_next = main_free ? 1'b0 : skid_valid || accept;

  // Ready falls as soon as the synchronized reset falls, two cycles before the reset reaches
  // these registers, to meet the port's fall time.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      s_axis_tready <= 1'b0;
    end else begin
      if (main_free) begin
        main_valid <= skid_valid || accept;
      end
      skid_valid <= skid_valid_next;
      s_axis_tready <= early_rst_n && !skid_valid_next;
    end
  end

  // The skid register loads whenever it is empty, which keeps the late advance off its enables.
  always_ff @(posedge clk) begin
    if (main_free) begin
      main_data <= skid_valid ? skid_data : s_axis_tdata;
    end
    if (!skid_valid) begin
      skid_data <= s_axis_tdata;
    end
  end

  // Header fields
  logic        list_view;
  logic [11:0] index_count;
  logic [10:0] data_words;
  logic [10:0] index_beats;
  logic        whole_bank;

  assign list_view = main_data[0];
  assign index_count = main_data[107:96];
  assign data_words = main_data[138:128];
  assign index_beats = list_view ? 11'((13'(index_count) + 13'd3) >> 2) : 11'((13'(index_count) + 13'd7) >> 3);
  assign whole_bank = data_words > 11'd512;

  // Resource choice
  logic [1:0] bank_busy;
  logic [1:0] half_busy;
  logic       bank;
  logic [1:0] half;
  logic       bank_free;
  logic       half_free;

  assign bank = list_view || bank_busy[0];
  assign bank_free = !bank_busy[bank];
  assign half = whole_bank ? 2'd2 : half_busy[0] ? 2'd1 : 2'd0;
  assign half_free = whole_bank ? half_busy == 2'b00 : half_busy != 2'b11;

  // Decoder state
  phase_t      phase;
  logic [10:0] index_left;
  logic [10:0] data_left;
  logic [10:0] data_number;
  logic        upper_half;
  logic [2:0]  load_credits;
  logic [3:0][2:0] write_credits;
  logic        load_ready;
  logic        write_ready;
  logic        writes_back;
  logic        take_header;
  logic        take_index;
  logic        take_data;
  logic        done_due;
  logic        send_done;
  logic        header_ends;
  logic        index_ends;
  logic [1:0]  lane;

  assign lane = data_number[1:0];
  // A returning load credit is spent in the cycle it is seen. That keeps the loop at four
  // cycles, which its four credits cover at full rate.
  assign load_ready = load_credits != 3'd0 || credit_load_seen;
  assign write_ready = write_credits[lane] != 3'd0;
  assign writes_back = write_credits[0] == 3'd4 && write_credits[1] == 3'd4
                       && write_credits[2] == 3'd4 && write_credits[3] == 3'd4;

  // The data-done item of the last chunk goes first on the loader port. The next chunk's data
  // waits for it, because the writes-back test cannot tell two chunks' writes apart, and so does
  // a chunk without data that would need its own data-done item.
  assign header_ends = index_beats == 11'd0 && data_words == 11'd0;
  assign index_ends = index_left == 11'd1 && data_left == 11'd0;
  assign send_done = done_due && writes_back && load_ready;
  assign take_header = main_valid && phase == Header && ingress_enable && bank_free && half_free && load_ready
                       && !send_done && !(done_due && header_ends);
  assign take_index = main_valid && phase == Index && load_ready && !send_done && !(done_due && index_ends);
  assign take_data = main_valid && phase == Data && write_ready && !done_due;
  assign advance = take_header || take_index || take_data;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      phase <= Header;
      index_left <= 11'd0;
      data_left <= 11'd0;
      data_number <= 11'd0;
      upper_half <= 1'b0;
      done_due <= 1'b0;
    end else begin
      if (send_done) begin
        done_due <= 1'b0;
      end
      case (phase)
        Header: begin
          if (take_header) begin
            index_left <= index_beats;
            data_left <= data_words;
            data_number <= 11'd0;
            upper_half <= half == 2'd1;
            if (index_beats != 11'd0) begin
              phase <= Index;
            end else if (data_words != 11'd0) begin
              phase <= Data;
            end else begin
              done_due <= 1'b1;
            end
          end
        end
        Index: begin
          if (take_index) begin
            index_left <= index_left - 11'd1;
            if (index_left == 11'd1) begin
              if (data_left != 11'd0) begin
                phase <= Data;
              end else begin
                phase <= Header;
                done_due <= 1'b1;
              end
            end
          end
        end
        Data: begin
          if (take_data) begin
            data_left <= data_left - 11'd1;
            data_number <= data_number + 11'd1;
            if (data_left == 11'd1) begin
              phase <= Header;
              done_due <= 1'b1;
            end
          end
        end
        default: begin
          phase <= Header;
        end
      endcase
    end
  end

  // Credits
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_credits <= 3'd0;
      write_credits <= '0;
    end else begin
      load_credits <= load_credits + 3'(credit_load_seen) - 3'(take_header || take_index || send_done);
      for (int k = 0; k < 4; k++) begin
        write_credits[k] <= write_credits[k] + 3'(credit_wr_seen[k]) - 3'(take_data && lane == 2'(k));
      end
    end
  end

  // Held resources, oldest first
  logic [1:0]      held_write;
  logic [1:0]      held_read;
  logic [1:0]      held_bank;
  logic [1:0][1:0] held_half;
  logic            free_bank;
  logic [1:0]      free_half;

  assign free_bank = held_bank[held_read[0]];
  assign free_half = held_half[held_read[0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      held_write <= 2'd0;
      held_read <= 2'd0;
      held_bank <= 2'd0;
      held_half <= '0;
      bank_busy <= 2'b00;
      half_busy <= 2'b00;
    end else begin
      if (chunk_done_seen) begin
        held_read <= held_read + 2'd1;
        bank_busy[free_bank] <= 1'b0;
        if (free_half != 2'd1) begin
          half_busy[0] <= 1'b0;
        end
        if (free_half != 2'd0) begin
          half_busy[1] <= 1'b0;
        end
      end
      if (take_header) begin
        held_write <= held_write + 2'd1;
        held_bank[held_write[0]] <= bank;
        held_half[held_write[0]] <= half;
        bank_busy[bank] <= 1'b1;
        if (half != 2'd1) begin
          half_busy[0] <= 1'b1;
        end
        if (half != 2'd0) begin
          half_busy[1] <= 1'b1;
        end
      end
    end
  end

  // Loader and lane write registers
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      load_valid <= 1'b0;
      load_kind <= 2'd0;
      wr_valid <= 4'd0;
      wr_row <= 8'd0;
    end else begin
      load_valid <= take_header || take_index || send_done;
      load_kind <= take_header ? 2'd1 : take_index ? 2'd0 : 2'd2;
      for (int k = 0; k < 4; k++) begin
        wr_valid[k] <= take_data && lane == 2'(k);
      end
      if (take_data) begin
        wr_row <= {upper_half || data_number[9], data_number[8:2]};
      end
    end
  end

  // One data register feeds the loader and every lane, because a beat goes to one of them.
  // The descriptor is the header with bank, half and list format in its reserved bits. The
  // register loads in every cycle, so that the late take decision drives only the valid bits.
  // Its receivers read it only beside a valid.
  always_ff @(posedge clk) begin
    if (phase == Header) begin
      beat_data <= {main_data[255:162], list_format, main_data[159:147], half, bank, main_data[143:0]};
    end else begin
      beat_data <= main_data;
    end
  end

  // At most two chunks hold resources
  always_ff @(posedge clk) begin
    if (reset_n && take_header) begin
      assert (held_write - held_read != 2'd2);
    end
  end

endmodule
