# Rails and M5 straps for the top's own rows, an M8 and M9 mesh above everything, and via stacks
# from M8 down to the partitions' M5 supply pins. M6 and M7 carry only those stacks, which keeps
# them free for the clock H-tree.
#
# The top's own cells sit in narrow channels and strips, and with M5 straps of 0.12 um at 10.8 um,
# a 20 um mesh and two-row stacks they read up to 32 mV of static drop on the signed-off layout,
# even with the partitions' current spread along their straps. Scratch copies with straps of
# 0.216 um (an odd multiple of the minimum, as the deck wants) at 5.4 um, a 10 um mesh and four-row
# stacks read 1.22% so (runs/top_route.rst).
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 10.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants V6 cuts further apart than pdngen's default and M8 to M9 vias on a wider pitch.
# Each stack from M5 to M8 keeps at most four rows of cuts. With cuts over the whole 1.6 um width
# of an M8 strap, every stack cut the M6 tracks under that strap: the global router then read zero
# horizontal capacity in the rows under each M8 strap over the partitions, and about half the
# overflow left at the central channel lay there. Two rows gave a stack's M6 pad 0.132 um instead
# of 1.536 um; four rows, with the mesh at half the pitch, left the global route without overflow
# on the same placement (runs/top_route.rst).
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins meet the M8 straps that cross them
define_pdn_grid -name partitions -macro -cells {nrm_lane nrm_search} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 4
