# Closed planes
#
# Plane p is closed while its registered congestion level is 15. Its
# enable into the eligibility gate becomes enable and not closed:
#   ones_low  = NOR2(level[4p]/QN, level[4p+1]/QN)      bits 1:0 both high
#   ones_high = NOR2(level[4p+2]/QN, level[4p+3]/QN)    bits 3:2 both high
#   enable    = AOI22(ones_low, ones_high, enable/QN, enable/QN)
# The flops have only QN, so the NOR gates see the levels inverted. The
# inverter that gave the eligibility gate its enable is left without a load.
#
# net CELL/PIN NAME        names the new net on an open spare output
# CELL PIN DRIVER/PIN      connects CELL/PIN to the net that DRIVER/PIN drives

# Plane 0 on group grid04
net spare_grid04_nor2_1/Y u_plane_select.level_ones_low_0
net spare_grid04_nor2_2/Y u_plane_select.level_ones_high_0
net spare_grid04_aoi22_1/Y u_plane_select.enable_open_0
spare_grid04_nor2_1 A u_plane_select.level[0]$_SDFF_PP0_/QN
spare_grid04_nor2_1 B u_plane_select.level[1]$_SDFF_PP0_/QN
spare_grid04_nor2_2 A u_plane_select.level[2]$_SDFF_PP0_/QN
spare_grid04_nor2_2 B u_plane_select.level[3]$_SDFF_PP0_/QN
spare_grid04_aoi22_1 A1 spare_grid04_nor2_1/Y
spare_grid04_aoi22_1 A2 spare_grid04_nor2_2/Y
spare_grid04_aoi22_1 B1 u_regs.plane_enable[0]$_SDFFE_PP1P_/QN
spare_grid04_aoi22_1 B2 u_regs.plane_enable[0]$_SDFFE_PP1P_/QN
u_plane_select._2049_ B spare_grid04_aoi22_1/Y

# Plane 1 on group grid05
net spare_grid05_nor2_1/Y u_plane_select.level_ones_low_1
net spare_grid05_nor2_2/Y u_plane_select.level_ones_high_1
net spare_grid05_aoi22_1/Y u_plane_select.enable_open_1
spare_grid05_nor2_1 A u_plane_select.level[4]$_SDFF_PP0_/QN
spare_grid05_nor2_1 B u_plane_select.level[5]$_SDFF_PP0_/QN
spare_grid05_nor2_2 A u_plane_select.level[6]$_SDFF_PP0_/QN
spare_grid05_nor2_2 B u_plane_select.level[7]$_SDFF_PP0_/QN
spare_grid05_aoi22_1 A1 spare_grid05_nor2_1/Y
spare_grid05_aoi22_1 A2 spare_grid05_nor2_2/Y
spare_grid05_aoi22_1 B1 u_regs.plane_enable[1]$_SDFFE_PP1P_/QN
spare_grid05_aoi22_1 B2 u_regs.plane_enable[1]$_SDFFE_PP1P_/QN
u_plane_select._1941_ B spare_grid05_aoi22_1/Y

# Plane 2 on group grid06
net spare_grid06_nor2_1/Y u_plane_select.level_ones_low_2
net spare_grid06_nor2_2/Y u_plane_select.level_ones_high_2
net spare_grid06_aoi22_1/Y u_plane_select.enable_open_2
spare_grid06_nor2_1 A u_plane_select.level[8]$_SDFF_PP0_/QN
spare_grid06_nor2_1 B u_plane_select.level[9]$_SDFF_PP0_/QN
spare_grid06_nor2_2 A u_plane_select.level[10]$_SDFF_PP0_/QN
spare_grid06_nor2_2 B u_plane_select.level[11]$_SDFF_PP0_/QN
spare_grid06_aoi22_1 A1 spare_grid06_nor2_1/Y
spare_grid06_aoi22_1 A2 spare_grid06_nor2_2/Y
spare_grid06_aoi22_1 B1 u_regs.plane_enable[2]$_SDFFE_PP1P_/QN
spare_grid06_aoi22_1 B2 u_regs.plane_enable[2]$_SDFFE_PP1P_/QN
u_plane_select._1922_ B spare_grid06_aoi22_1/Y

# Plane 3 on group grid24
net spare_grid24_nor2_1/Y u_plane_select.level_ones_low_3
net spare_grid24_nor2_2/Y u_plane_select.level_ones_high_3
net spare_grid24_aoi22_1/Y u_plane_select.enable_open_3
spare_grid24_nor2_1 A u_plane_select.level[12]$_SDFF_PP0_/QN
spare_grid24_nor2_1 B u_plane_select.level[13]$_SDFF_PP0_/QN
spare_grid24_nor2_2 A u_plane_select.level[14]$_SDFF_PP0_/QN
spare_grid24_nor2_2 B u_plane_select.level[15]$_SDFF_PP0_/QN
spare_grid24_aoi22_1 A1 spare_grid24_nor2_1/Y
spare_grid24_aoi22_1 A2 spare_grid24_nor2_2/Y
spare_grid24_aoi22_1 B1 u_regs.plane_enable[3]$_SDFFE_PP1P_/QN
spare_grid24_aoi22_1 B2 u_regs.plane_enable[3]$_SDFFE_PP1P_/QN
remap6135 B spare_grid24_aoi22_1/Y
