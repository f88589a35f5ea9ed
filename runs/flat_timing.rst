Flat timing of the assembled design
===================================

``make flat-timing-estimated THREADS=4 FLAT_TOP_ODB=build/nrm_top/6_1_cts.odb`` (commit
``33aa2c9``): ``scripts/flat_timing.tcl`` in sta, one run for each mode and corner, with the
routed partitions' final netlists and extracted SPEF (``read_spef -path`` for each of the five
instances) and the top's netlist and parasitics from its tree stage (``scripts/top_estimated_views.tcl``,
placement estimates with clock wires on M6). The top is not routed, so every figure below is an
estimate, and the SRAMs' arcs come from their typical view at both corners.

::

  PASS  flat func at SS, top parasitics estimated: 0 nets without parasitics
  PASS  flat func at SS, top parasitics estimated: setup WNS 2.1 ps, TNS 0.0 ps
  FAIL  flat func at SS, top parasitics estimated: hold WNS -18.3 ps, TNS -52.4 ps
  PASS  flat func at FF, top parasitics estimated: 0 nets without parasitics
  PASS  flat func at FF, top parasitics estimated: setup WNS 266.4 ps, TNS 0.0 ps
  FAIL  flat func at FF, top parasitics estimated: hold WNS -9.4 ps, TNS -958.9 ps
  PASS  flat shift at SS, top parasitics estimated: 0 nets without parasitics
  PASS  flat shift at SS, top parasitics estimated: setup WNS 4269.3 ps, TNS 0.0 ps
  FAIL  flat shift at SS, top parasitics estimated: hold WNS -18.7 ps, TNS -26.4 ps
  PASS  flat shift at FF, top parasitics estimated: 0 nets without parasitics
  PASS  flat shift at FF, top parasitics estimated: setup WNS 4524.7 ps, TNS 0.0 ps
  FAIL  flat shift at FF, top parasitics estimated: hold WNS -8.3 ps, TNS -732.6 ps

Worst hold paths (``build/flat/paths.MODE.CORNER.txt``):

::

  func SS   -18.33  scan_in[3] -> u_control.u_counter.cnt_data[26]
            -16.21  scan_in[8] -> u_merge.u_items.g_row[1].stored[286]
             -5.58  u_lane2/u_gather_queue.word_data[136] -> u_merge.g_lane[2].u_receive.in_data[136]
  func FF    -9.37  s_axis_tdata[35] -> u_ingress.skid_data[35]
             -7.92  u_control.u_node.mode_value[16] -> u_control.u_node.out_data[36]
  shift SS  -18.68  u_lane2/u_gather_queue.word_data[136] -> u_merge.g_lane[2].u_receive.in_data[136]
  shift FF   -8.29  s_axis_tdata[35] -> u_ingress.skid_data[35]

The same tree-stage database timed as the flow times the top (the partitions as their Liberty
views, the same estimates) read hold +5.1 ps at SS and +2.6 ps at FF, setup +2.1 ps. Most flat
misses start at input ports: the constraints count the port budgets from the register nearest the
mean clock arrival, and in the flat design that mean takes in the partitions' registers, whose
arrivals lie about 25 ps (lanes) and 58 ps (search) before the top's mean of 537 ps
(runs/top_route.rst, extracted clock report), so the budgets'
reference moves earlier and the ports' hold shrinks. The lane-to-merge path ``word_data[136]``
misses in the flat run alone, where the lane's clock-to-output comes from its netlist and SPEF
rather than its timing view. Neither has been traced further. These are the figures of a tree
stage; the routed top's flat timing (``make flat-timing``, from its final netlist and SPEF) has
not run.

Tree stage of the commit ``ea1936e`` build
------------------------------------------

``make flat-timing-estimated THREADS=4 FLAT_TOP_ODB=build/nrm_top/6_1_cts.odb`` on the rebuilt
top (lower padding target, estimates as above):

::

  PASS  flat func at SS, top parasitics estimated: 0 nets without parasitics
  FAIL  flat func at SS, top parasitics estimated: setup WNS -14.3 ps, TNS -111.6 ps
  PASS  flat func at SS, top parasitics estimated: hold WNS 3.1 ps, TNS 0.0 ps
  PASS  flat func at FF, top parasitics estimated: 0 nets without parasitics
  PASS  flat func at FF, top parasitics estimated: setup WNS 244.0 ps, TNS 0.0 ps
  FAIL  flat func at FF, top parasitics estimated: hold WNS -3.3 ps, TNS -7.0 ps
  PASS  flat shift at SS, top parasitics estimated: 0 nets without parasitics
  PASS  flat shift at SS, top parasitics estimated: setup WNS 4241.8 ps, TNS 0.0 ps
  PASS  flat shift at SS, top parasitics estimated: hold WNS 7.8 ps, TNS 0.0 ps
  PASS  flat shift at FF, top parasitics estimated: 0 nets without parasitics
  PASS  flat shift at FF, top parasitics estimated: setup WNS 4541.0 ps, TNS 0.0 ps
  FAIL  flat shift at FF, top parasitics estimated: hold WNS -3.3 ps, TNS -7.0 ps

The four hold misses at FF, in both modes, are lane 3's ``word_data[225]``, ``[207]``, ``[218]``
and ``[110]`` into the merge's receive rows (-3.29, -2.79, -0.53 and -0.40 ps): the capture
registers' clock net has a 96 ps slew in the placement estimate. The port misses of the earlier
tree stage are gone. The setup miss at SS is the tree stage's own ("Top: clock gates, padding and
the first global route", section "Rebuild from the floorplan"); the global route closed it in the
flow.

Flat timing of the routed design (commit ``7426322`` build of the top)
-----------------------------------------------------------------------

``make flat-timing THREADS=2`` on every level's final netlist and SPEF (the partitions' of the
``cfc8582`` flow, the top's from its final views after the clock balance):

::

  PASS  flat func at SS: 0 nets without parasitics
  PASS  flat func at SS: setup WNS 0.6 ps, TNS 0.0 ps
  FAIL  flat func at SS: hold WNS -3.6 ps, TNS -4.7 ps
  PASS  flat func at FF: setup WNS 238.3 ps, TNS 0.0 ps
  FAIL  flat func at FF: hold WNS -3.0 ps, TNS -3.0 ps
  PASS  flat shift at SS: setup WNS 4170.8 ps, TNS 0.0 ps
  FAIL  flat shift at SS: hold WNS -1.2 ps, TNS -1.2 ps
  PASS  flat shift at FF: setup WNS 4533.4 ps, TNS 0.0 ps
  PASS  flat shift at FF: hold WNS 3.1 ps, TNS 0.0 ps

The worst hold path at SS and FF in functional mode runs from the port ``scan_in[6]`` to
``u_merge.g_lane[1].u_receive.g_row[3].stored[295]/SI`` (-3.56 ps and -3.00 ps); the next at SS,
and the worst in shift mode at SS, from ``u_ingress.wr_valid[1]`` to the lane's
``u_lane1/wr_valid_q`` (-1.16 ps), a boundary path from the top into lane 1.

Flat timing after the top's patch stage (commit ``698feaa`` build of the top)
-----------------------------------------------------------------------------

``make flat-timing THREADS=3`` on every level's final netlist and SPEF, the top's from its final
views after the patch stage:

::

  PASS  flat func at SS: setup WNS 4.0 ps, TNS 0.0 ps
  PASS  flat func at SS: hold WNS 0.6 ps, TNS 0.0 ps
  PASS  flat func at FF: setup WNS 226.0 ps, TNS 0.0 ps
  FAIL  flat func at FF: hold WNS -1.6 ps, TNS -1.6 ps
  PASS  flat shift at SS: setup WNS 4171.2 ps, TNS 0.0 ps
  PASS  flat shift at SS: hold WNS 0.6 ps, TNS 0.0 ps
  PASS  flat shift at FF: setup WNS 4540.4 ps, TNS 0.0 ps
  FAIL  flat shift at FF: hold WNS -1.6 ps, TNS -1.6 ps

The scan input's miss is gone. The one endpoint left is the boundary path from
``u_ingress.wr_valid[1]`` to ``u_lane1/wr_valid_q``, now at FF (-1.59 ps), after the patch gave it
a ``BUFx2`` for an 18 ps margin at the top. In the flat report the launch and capture clocks part
at the ``clk`` port itself, so no reconvergence credit applies, and the capture clock runs 167 ps
inside the lane (198.1 to 365.4 ps at FF). How far the top's view of the same path lies from the
flat one after the route has not been read.
