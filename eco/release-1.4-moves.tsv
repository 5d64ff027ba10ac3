# ============================================================================
# release-1.4-moves.tsv
# Pins of 1.3 cells that the release 1.4 change moves
# ============================================================================
pin	from	to
_28984_/A	net5292	eco14_lane0_stall_n
_28985_/A	net5292	eco14_lane0_stall_n
_28989_/C	net5292	eco14_lane0_stall_n
_28685_/B	net9282	eco14_lane3_stall_n
_28686_/A	net9282	eco14_lane3_stall_n
_28697_/A1	net9282	eco14_lane3_stall_n
_28698_/B	net9282	eco14_lane3_stall_n
_28886_/A	net353	eco14_lane1_stall_n
_28887_/A	net353	eco14_lane1_stall_n
_28892_/B	net353	eco14_lane1_stall_n
_28905_/B	net353	eco14_lane1_stall_n
_28922_/C2	net353	eco14_lane1_stall_n
_28791_/A	net9283	eco14_lane2_stall_n
_28795_/B	net9283	eco14_lane2_stall_n
load_slew11187/A	net9283	eco14_lane2_stall_n
rebuffer2170/A	net2171	eco14_id_bit0
