# Netlist patch of the edge-seen bit on release 1.4's final netlist, in spare masters only.
# cell NAME MASTER UNIT PIN=NET...   a spare gate; its output pin names the net that it drives
# register NAME MASTER UNIT RTL_REGISTER PIN=NET...   a spare flop; QN=NAME/QN is the flop's own output net
# move INSTANCE PIN NET   an existing input pin that leaves its net for a patch net
# A net of release 1.4 keeps its name; any other net is new. TIEHI and TIELO are the spare group's ties.

# res_out: the output register holds an edge header
# u_res_out/_0459_ is status_q[7] inverted, _2949_ out_valid_q inverted, _0470_ skid_valid_q inverted,
# _0683_ skid_valid_q, _0550_ beat_q == 2, _0553_ beat_q != 1, net2598 the synchronized core reset.
cell edge_header_valid NOR2x1_ASAP7_75t_L u_res_out A=_2949_ B=u_res_out/_0459_ Y=edge_header_valid
cell edge_beat_one INVx1_ASAP7_75t_L u_res_out A=u_res_out/_0553_ Y=edge_beat_one
cell edge_header_beat AO32x1_ASAP7_75t_L u_res_out A1=u_res_out/_0683_ A2=u_res_out/_0550_ A3=TIEHI B1=u_res_out/_0470_ B2=edge_beat_one Y=edge_header_beat
cell edge_mark AND3x1_ASAP7_75t_L u_res_out A=edge_header_valid B=edge_header_beat C=TIEHI Y=edge_mark
cell edge_offered_next AND3x1_ASAP7_75t_L u_res_out A=edge_header_valid B=edge_header_beat C=net2598 Y=edge_offered_next
register edge_offered SDFHx1_ASAP7_75t_L u_res_out u_res_out.edge_offered_q D=edge_offered_next QN=edge_offered/QN
cell edge_taken NOR2x1_ASAP7_75t_L u_res_out A=edge_offered/QN B=edge_mark Y=edge_taken

# cfg_regs: the sticky bit, its clear and its read
# u_cfg_regs/_0661_ is addr_q != STATUS, _0336_ state_q == EXEC, _0266_ write_q, _3096_ wdata_q[2],
# _0662_ a register read in EXEC, _0906_ the next core_rdata_q[2] of release 1.4, net2600 the
# synchronized core reset.
cell edge_status INVx1_ASAP7_75t_L u_cfg_regs A=u_cfg_regs/_0661_ Y=edge_status
cell edge_clear AND4x1_ASAP7_75t_L u_cfg_regs A=u_cfg_regs/_0336_ B=u_cfg_regs/_0266_ C=edge_status D=_3096_ Y=edge_clear
cell edge_kept NOR2x1_ASAP7_75t_L u_cfg_regs A=edge_seen/QN B=edge_clear Y=edge_kept
cell edge_seen_next AO32x1_ASAP7_75t_L u_cfg_regs A1=net2600 A2=edge_taken A3=TIEHI B1=net2600 B2=edge_kept Y=edge_seen_next
register edge_seen SDFHx1_ASAP7_75t_L u_cfg_regs u_cfg_regs.edge_seen_q D=edge_seen_next QN=edge_seen/QN
cell edge_seen_value INVx1_ASAP7_75t_L u_cfg_regs A=edge_seen/QN Y=edge_seen_value
cell edge_read AO32x1_ASAP7_75t_L u_cfg_regs A1=u_cfg_regs/_0662_ A2=edge_status A3=edge_seen_value B1=u_cfg_regs/_0906_ B2=TIEHI Y=edge_read
move u_cfg_regs/core_rdata_q[2]$_DFFE_PP_ D edge_read
