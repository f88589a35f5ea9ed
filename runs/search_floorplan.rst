Search floorplan C
==================

Floorplan B (bank A and B0/B1 in the edge columns, B2 and B3 back to back at the south end of the
middle) routed globally without overflow, but its timing on global-route parasitics was far off.
We routed the clock-tree database of B again, without repair, and read the paths and the route
guides::

    worst slack max -634.2
    tns max -236505.3
    u_copy.row_source[0][25]$_DFFE_PP_/CLK   slew 763.0   (leaf net clknet_8_68_0_clk_regs)
    _50354_/Y (AO221x1)   36.9 fF   607.5 slew   298.3 delay
    _50355_/Y (AO221x1)   28.2 fF   450.6 slew   466.6 delay
    u_copy.word[5]$_SDFFE_PN0P_/D   slack -634.2

The nets on that path run between the two sides of the B2/B3 pair. Net ``_24933_`` goes from
(47.4, 30.9) to (83.7, 47.6), a half-perimeter of 53 um, but its guide climbs the west channel to
y = 98 um, crosses above the pair (whose top is at 86 um) and comes down the east channel, about
three times as long. The leaf clock net of the launching register spans 90 um for 13 sinks, across
the same pair. A macro blocks M1 to M4, so M2 and M4, the only horizontal layers, are gone over the
pair, and every west-to-east net in the south half must detour around its top. The placer sees
only the half-perimeter and puts ``u_copy`` and the offsets logic on both sides, because they read
all four bank B macros. M2 was also above 90% of its tracks over most of the middle above the pair.

Fix. Bank B now stands in the two edge columns, B0 and B2 in the west (mirrored) and B1 and B3 in
the east, with B0 and B1 at the south end. Bank A is short (42 um), so its two macros stand face to
face at the south end of the middle, with their pins in a 23 um channel between them and a 12 um
pocket behind each one for the logic at the columns' lower pins. The lookup's loop through A0, A1,
B0 and B1 stays in the south half, and no block stands between the two sides above 44 um. The core
became taller (aspect 1.5, 115.61 x 174.96 um, utilization 55.3%), since each column holds two
84 um macros. A second trial with all three macros of each side in the edge columns (aspect 2.35,
92.39 x 218.16 um) ran beside it.

Both trials were built from the same synthesis on 7 threads each:

.. list-table::
   :header-rows: 1

   * - Stage
     - B (before)
     - C: bank B in columns, bank A face to face
     - Three macros a column
   * - Global placement setup WNS (ps)
     - 
     - -23.3
     - -77.2
   * - Clock tree setup / hold WNS (ps)
     - -3.7 / +4.9
     - +9.5 / +4.7
     - +7.5 / +5.0
   * - Global route overflow
     - 0 after 23 extra iterations
     - 0
     - still in extra iteration 33 after 15 minutes (stopped)
   * - Global route setup / hold WNS (ps)
     - -414 (repair stopped)
     - +9.3 / +4.9
     - 
   * - Global route wirelength (um)
     - 385,464
     - 324,522
     - 

Floorplan C is now the flow's (``flow/macros.tcl``). Its detailed route ended with 0 violations,
setup +11.1 ps and hold -2.9 ps at the route stage, before the ECO stage.
