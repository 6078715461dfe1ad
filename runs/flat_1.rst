Flat timing of the routed strip (flow at 20d9962, RTL at 87655eb)
=================================================================

Built with 'make gds gds-pbc flat-timing' from commit 20d9962; the four reports of
flow/flat_timing.tcl, each one mode at one corner, are excerpted below. 'make check-targets' passed
every item on this build (insertion, skew, flat setup and hold, hold-cell and SLVT shares).
The trunk check was added after this run (commit 3f28c3e) and has not run; the tree
builder's estimate put the partition clock pins at 369 to 413 ps, over the 300 ps trunk limit.

Weakness: the top SPEF holds 8 internal nets named like the scan_out ports, which the
written netlist renames, so their parasitics are not read in the flat run (STA-1647).

::

    mode func corner SS
    setup worst 28.6 ps total 0.0 ps
    hold worst 12.0 ps total 0.0 ps
    hold into u_packer: 153.7 ps g_lane[4].u_code_stage.g_pipe.g_data.data_q[0][49]$_DFF_P_/QN -> u_packer/beat_data[4][48]$_DFF_P_/D
    hold out of u_packer: 73.3 ps u_packer/u_output.wr_addr[5]$_DFF_P_/QN -> u_write_stage.g_pipe.g_data.data_q[0][6]$_DFF_P_/D
    insertion top                  pins  29323 min  579.2 mean  596.0 max  613.6 spread   34.4 ps
    insertion g_lane_0_u_lane      pins   5687 min  547.9 mean  560.5 max  583.9 spread   36.1 ps
    insertion g_lane_1_u_lane      pins   5687 min  545.0 mean  557.6 max  581.1 spread   36.1 ps
    insertion g_lane_2_u_lane      pins   5687 min  565.1 mean  577.7 max  601.1 spread   36.1 ps
    insertion g_lane_3_u_lane      pins   5687 min  554.1 mean  566.7 max  590.1 spread   36.1 ps
    insertion g_lane_4_u_lane      pins   5687 min  562.5 mean  575.1 max  598.6 spread   36.1 ps
    insertion u_packer             pins  13497 min  560.0 mean  571.4 max  586.8 spread   26.8 ps
    insertion all                  pins  71255 min  545.0 mean  580.0 max  613.6 spread   68.6 ps

    mode func corner FF
    setup worst 218.8 ps total 0.0 ps
    hold worst 4.2 ps total 0.0 ps
    hold into u_packer: 81.6 ps g_lane[4].u_code_stage.g_pipe.g_data.data_q[0][49]$_DFF_P_/QN -> u_packer/beat_data[4][48]$_DFF_P_/D
    hold out of u_packer: 23.7 ps u_packer/u_output.wr_valid$_SDFF_PP0_/QN -> u_write_stage.g_pipe.control_q[0]$_SDFF_PP0_/D
    insertion top                  pins  29323 min  365.8 mean  386.0 max  397.6 spread   31.7 ps
    insertion g_lane_0_u_lane      pins   5687 min  343.5 mean  351.2 max  369.7 spread   26.2 ps
    insertion g_lane_1_u_lane      pins   5687 min  341.0 mean  348.7 max  367.2 spread   26.2 ps
    insertion g_lane_2_u_lane      pins   5687 min  358.6 mean  366.3 max  384.8 spread   26.2 ps
    insertion g_lane_3_u_lane      pins   5687 min  347.5 mean  355.2 max  373.8 spread   26.2 ps
    insertion g_lane_4_u_lane      pins   5687 min  357.8 mean  365.5 max  384.0 spread   26.2 ps
    insertion u_packer             pins  13497 min  356.0 mean  364.6 max  377.8 spread   21.8 ps
    insertion all                  pins  71255 min  341.0 mean  370.5 max  397.6 spread   56.6 ps

    mode shift corner SS
    setup worst 257.5 ps total 0.0 ps
    hold worst 12.0 ps total 0.0 ps
    hold into u_packer: 153.7 ps g_lane[4].u_code_stage.g_pipe.g_data.data_q[0][49]$_DFF_P_/QN -> u_packer/beat_data[4][48]$_DFF_P_/D
    hold out of u_packer: 73.3 ps u_packer/u_output.wr_addr[5]$_DFF_P_/QN -> u_write_stage.g_pipe.g_data.data_q[0][6]$_DFF_P_/D
    insertion top                  pins  29323 min  579.2 mean  596.0 max  613.6 spread   34.4 ps
    insertion g_lane_0_u_lane      pins   5687 min  547.9 mean  560.5 max  583.9 spread   36.1 ps
    insertion g_lane_1_u_lane      pins   5687 min  545.0 mean  557.6 max  581.1 spread   36.1 ps
    insertion g_lane_2_u_lane      pins   5687 min  565.1 mean  577.7 max  601.1 spread   36.1 ps
    insertion g_lane_3_u_lane      pins   5687 min  554.1 mean  566.7 max  590.1 spread   36.1 ps
    insertion g_lane_4_u_lane      pins   5687 min  562.5 mean  575.1 max  598.6 spread   36.1 ps
    insertion u_packer             pins  13497 min  560.0 mean  571.4 max  586.8 spread   26.8 ps
    insertion all                  pins  71255 min  545.0 mean  580.0 max  613.6 spread   68.6 ps

    mode shift corner FF
    setup worst 508.5 ps total 0.0 ps
    hold worst 4.2 ps total 0.0 ps
    hold into u_packer: 81.6 ps g_lane[4].u_code_stage.g_pipe.g_data.data_q[0][49]$_DFF_P_/QN -> u_packer/beat_data[4][48]$_DFF_P_/D
    hold out of u_packer: 23.7 ps u_packer/u_output.wr_valid$_SDFF_PP0_/QN -> u_write_stage.g_pipe.control_q[0]$_SDFF_PP0_/D
    insertion top                  pins  29323 min  365.8 mean  386.0 max  397.6 spread   31.7 ps
    insertion g_lane_0_u_lane      pins   5687 min  343.5 mean  351.2 max  369.7 spread   26.2 ps
    insertion g_lane_1_u_lane      pins   5687 min  341.0 mean  348.7 max  367.2 spread   26.2 ps
    insertion g_lane_2_u_lane      pins   5687 min  358.6 mean  366.3 max  384.8 spread   26.2 ps
    insertion g_lane_3_u_lane      pins   5687 min  347.5 mean  355.2 max  373.8 spread   26.2 ps
    insertion g_lane_4_u_lane      pins   5687 min  357.8 mean  365.5 max  384.0 spread   26.2 ps
    insertion u_packer             pins  13497 min  356.0 mean  364.6 max  377.8 spread   21.8 ps
    insertion all                  pins  71255 min  341.0 mean  370.5 max  397.6 spread   56.6 ps

Top level, final summary (build/pbc/final/summary.txt)::

    extracted         SS setup    55.0 tns       0.0 hold    29.7 tns       0.0  FF setup   199.6 tns       0.0 hold     8.7 tns       0.0
    cell area 15693.93 um2
    hold cells 6298, 421.25 um2, 2.68% of the cell area
