Layout pictures
===============

Drawn by ``scripts/layout_picture.py`` from each level's DEF or GDS, with the kit's layer colours.
Each file name gives the level and the stage it was drawn at.

nrm_lane_routed.png, nrm_search_routed.png, nrm_top_detail_route.png and nrm_top_routed.png are
of the layouts from the repaired RTL (runs/repairs.rst); nrm_top_routed.png is drawn from the
top's final GDS of the commit 5378557 flow (``--size 1000``, runs/top_slew.rst). nrm_top_placed.png
is of the last top built from the RTL before the repairs.
