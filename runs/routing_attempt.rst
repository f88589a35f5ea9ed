First routing of the partitions
===============================

The partitions were taken from their clock-tree databases (record "Partition placement and first
clock trees") into routing with the back-end stages of ``mk/backend.mk``, on 4 to 8 threads.
Neither reached a routed database.

Lane. Global routing finished with no overflow and setup at -58.5 ps. Detailed routing was
stopped in its eighth iteration::

    iteration 0: 14,759 violations
    iteration 1:  5,324
    iteration 2:  3,552
    iteration 7:  3,093   mostly M4 (856 rect-only, 569 short, 498 spacing), M5 and V4 shorts
    [WARNING DRT-0418] 139 terminals of each fakeram_256x64 have no access point on the track grid

Cause. The fakeram pins lie at 0.060 + k x 0.048 um from the macro's origin and the M4 tracks at
0.012 + k x 0.048 um, so a macro is on the grid only when its y origin is a multiple of 0.048 um.
The lane's macros stood at 111.630 and 69.630 um, so every SRAM pin was reached off-grid and the
router fought the same shapes in every iteration. The setup miss came from ``lane_id``, which
the constraints timed as a core input although it is registered on ``ring_clk``.

Fix (commit ``5b6127d``). The partitions' cores start and end on whole groups of eight rows
(2.16 um, which is also 45 M4 tracks), so every macro flush with an edge sits on the grid. A fresh
floorplan of the lane puts its macros at 113.52 and 71.52 um (multiples of 0.048) with the core
at 55.3%. ``lane_id`` is timed with the ring inputs. Routing has not been run again.

Search. The clock tree met setup (+1.9 ps) and hold (+5.0 ps), but global routing did not clear
its overflow on M2 to M5 after 100 further iterations and was stopped. The same off-grid macro
pins (six macros of 139 and 267 pins) are the likely first cause, and the fix above applies to it
too. Its tree also left branches about 35 ps apart around the SRAMs.

Hold buffers took 7.5% of the lane's cell area with a 5 ps hold margin, and 9.5% with 10 ps,
against the 10% limit. Almost every scan input needed one, because the tree leaves 20 to 30 ps of
skew between neighbouring registers.
