// Merge item buffer. Items from the search partition pass an input register and wait in one of
// nine rows, oldest first. A lane section item is rewritten on the way in, so that the merge
// finds its word count less one in data[30:0], the keep of its last word in keep, and whether it
// has one or two words in last and double. The kind, last and keep of the oldest item are also
// held in a head register, loaded a cycle ahead, so that the merge's send decision starts from
// flops.

module top_item_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         ofs_valid,
  input  logic [1:0]   ofs_kind,
  input  logic [255:0] ofs_data,
  input  logic [31:0]  ofs_keep,
  input  logic         ofs_last,
  output logic         credit_ofs,

  output logic         item_valid,
  output logic [1:0]   item_kind,
  output logic [255:0] item_data,
  output logic [31:0]  item_keep,
  output logic         item_last,
  output logic         item_double,
  input  logic         item_pop
);

  // Nine rows cover the credit loop from a first-pass read to the credit's return
  localparam int Depth = 9;
  localparam int PointerWidth = $clog2(Depth);
  localparam int CountWidth = $clog2(Depth + 1);

  // Item input register
  logic         in_valid;
  logic [1:0]   in_kind;
  logic [255:0] in_data;
  logic [31:0]  in_keep;
  logic         in_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= ofs_valid;
    end
    in_kind <= ofs_kind;
    in_data <= ofs_data;
    in_keep <= ofs_keep;
    in_last <= ofs_last;
  end

  // Lane section rewrite
  logic [35:0]  section_bytes;
  logic [30:0]  words_less_one;
  logic [31:0]  last_keep;
  logic         section;
  logic [255:0] stored_data;
  logic [31:0]  stored_keep;
  logic         stored_last;
  logic         stored_double;

  assign section = in_kind == 2'd1;
  assign section_bytes = in_data[35:0];
  assign words_less_one = 31'((section_bytes - 36'd1) >> 5);

  always_comb begin
    for (int p = 0; p < 32; p++) begin
      last_keep[p] = section_bytes[4:0] == 5'd0 || p < section_bytes[4:0];
    end
  end

  assign stored_data = section ? {in_data[255:31], words_less_one} : in_data;
  assign stored_keep = section ? last_keep : in_keep;
  assign stored_last = section ? words_less_one == 31'd0 : in_last;
  assign stored_double = words_less_one == 31'd1;

  // Buffer pointers
  // The follow pointer is the row behind the oldest item, that is the read pointer plus one.
  logic [PointerWidth-1:0] write_pointer;
  logic [PointerWidth-1:0] read_pointer;
  logic [PointerWidth-1:0] follow_pointer;
  logic [CountWidth-1:0]   count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      follow_pointer <= PointerWidth'(1);
      count <= '0;
    end else begin
      if (in_valid) begin
        write_pointer <= write_pointer == PointerWidth'(Depth - 1) ? '0 : write_pointer + 1'b1;
      end
      if (item_pop) begin
        read_pointer <= follow_pointer;
        follow_pointer <= follow_pointer == PointerWidth'(Depth - 1) ? '0 : follow_pointer + 1'b1;
      end
      count <= count + CountWidth'(in_valid) - CountWidth'(item_pop);
    end
  end

  // Buffer rows
  logic [291:0] row [Depth];

  for (genvar r = 0; r < Depth; r++) begin : g_row
    logic         row_clk;
    logic [291:0] stored;

    clock_gate u_gate (
      .clk     (clk),
      .enable  (in_valid && write_pointer == PointerWidth'(r)),
      .rst_n   (rst_n),
      .scan_en (scan_en),
      .gclk    (row_clk)
    );

    always_ff @(posedge row_clk) begin
      stored <= {stored_double, stored_last, stored_keep, stored_data, in_kind};
    end

    assign row[r] = stored;
  end

  // Oldest item
  // The head register takes the row behind the oldest item when that one leaves, or the item
  // being written when no row is behind it. Its select does not wait for the pop.
  logic [1:0]   follow_kind;
  logic         follow_last;
  logic [31:0]  follow_keep;
  logic [1:0]   head_kind;
  logic         head_last;
  logic [31:0]  head_keep;
  logic         head_load;

  assign {follow_last, follow_keep} = row[follow_pointer][290:258];
  assign follow_kind = row[follow_pointer][1:0];
  assign head_load = item_pop || count == '0;

  always_ff @(posedge clk) begin
    if (head_load) begin
      if (count >= CountWidth'(2)) begin
        head_kind <= follow_kind;
        head_last <= follow_last;
        head_keep <= follow_keep;
      end else begin
        head_kind <= in_kind;
        head_last <= stored_last;
        head_keep <= stored_keep;
      end
    end
  end

  assign item_valid = count != '0;
  assign item_kind = head_kind;
  assign item_last = head_last;
  assign item_keep = head_keep;
  assign {item_double, item_data} = {row[read_pointer][291], row[read_pointer][257:2]};

  // Credits to the search partition
  logic [CountWidth-1:0] credits_owed;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_owed <= CountWidth'(Depth);
      credit_ofs <= 1'b0;
    end else begin
      credit_ofs <= item_pop || credits_owed != '0;
      if (credits_owed != '0 && !item_pop) begin
        credits_owed <= credits_owed - 1'b1;
      end
    end
  end

  // Nine items at most are in flight from the search partition
  always_ff @(posedge clk) begin
    if (rst_n && in_valid) begin
      assert (count != CountWidth'(Depth));
    end
  end

endmodule
