# Macro placement table with u_lane1 turned R0

# Each row gives an instance name pattern, the kit macro, its place and its
# orientation. A place is a core corner or a gap below another macro.
set macro_placement {
  u_buf0  RM_IHPSG13_1P_256x64_c2_bm_bist north-west        R0
  u_buf1  RM_IHPSG13_1P_256x64_c2_bm_bist south-west        MX
  u_lane0 RM_IHPSG13_2P_512x32_c2_bm_bist north-east        R0
  u_lane1 RM_IHPSG13_2P_512x32_c2_bm_bist {below u_lane0 230} R0
  u_lane2 RM_IHPSG13_2P_512x32_c2_bm_bist {below u_lane1 40}  R0
  u_lane3 RM_IHPSG13_2P_512x32_c2_bm_bist south-east        MX
}

# Keep-outs in um on the pin side and on other sides that face logic
set pin_side_keepout 10.0
set back_side_keepout 5.0
