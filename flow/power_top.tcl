# Rails and M5 straps for the top's own rows, an M8 and M9 mesh above everything, and via stacks
# from M8 down to the partitions' M5 supply pins. M6 and M7 carry only those stacks, which keeps
# them free for the clock H-tree.
define_pdn_grid -name core -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 10.8 -offset 0.3
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 20.0 -offset 5.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}

# The deck wants V6 cuts further apart than pdngen's default and M8 to M9 vias on a wider pitch.
# Each stack from M5 to M8 keeps two rows of cuts. With cuts over the whole 1.6 um width of an M8
# strap, every stack cut the M6 tracks under that strap: the global router then read zero
# horizontal capacity in the rows under each M8 strap over the partitions, and about half the
# overflow left at the central channel lay there. With two rows a stack's M6 pad is 0.132 um
# tall instead of 1.536 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: their M5 supply pins meet the M8 straps that cross them
define_pdn_grid -name partitions -macro -cells {nrm_lane nrm_search} -halo {0 0 0 0}
add_pdn_connect -grid partitions -layers {M5 M8} -cut_pitch 0.078 -max_rows 2
