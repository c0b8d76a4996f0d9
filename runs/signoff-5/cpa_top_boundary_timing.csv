mode,corner,bank,direction,check,slack_ps,startpoint,endpoint
func,slow,u_bank0,in,setup,100.5,u_link_rx.drs_stream_slot[1]$_SDFFE_PP0P_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].u_gate.u_cell/ENA
func,slow,u_bank0,in,hold,152.4,scan_in[0],u_bank0/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank0,out,setup,105.3,u_bank0/u_pipeline.msg_dest[1]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank0,out,hold,92.3,u_bank0/u_line_data.rdat_txn[2]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[2]$_DFF_P_/D
func,slow,u_bank1,in,setup,143.7,u_link_rx.drs_stream_slot[1]$_SDFFE_PP0P_/QN,u_bank1/u_line_data.u_write_buffer.g_slot[1].data[18]$_DFF_P_/D
func,slow,u_bank1,in,hold,113.9,u_ingress.upd_source[3]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[2].data[10]$_DFF_P_/D
func,slow,u_bank1,out,setup,113.2,u_bank1/u_pipeline.msg_valid$_SDFF_PP0_/QN,u_mesh_tx.u_snp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank1,out,hold,62.0,u_bank1/u_pipeline.msg_txn_inverse[10]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[1].u_queue.g_entry[0].entry[50]$_DFF_P_/D
func,slow,u_bank2,in,setup,129.4,u_ingress.u_beat_buffer.read_pointer[7]$_SDFFE_PP0P_/QN,u_bank2/u_line_data.u_write_buffer.g_slot[1].data[12]$_DFF_P_/D
func,slow,u_bank2,in,hold,141.7,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
func,slow,u_bank2,out,setup,107.7,u_bank2/u_pipeline.msg_dest[1]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.port_hdr[82]$_SDFF_PP0_/D
func,slow,u_bank2,out,hold,68.7,u_bank2/u_pipeline.msg_txn_inverse[9]$_DFF_P_/QN,u_link_tx.g_queue[2].g_place[2].stored[46]$_DFF_P_/D
func,slow,u_bank3,in,setup,116.9,u_ingress.u_beat_buffer.read_pointer[3]$_SDFFE_PP0P_/QN,u_bank3/u_line_data.u_write_buffer.g_slot[0].data[238]$_DFF_P_/D
func,slow,u_bank3,in,hold,131.6,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank3,out,setup,92.5,u_bank3/u_pipeline.msg_dest[1]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank3,out,hold,111.8,u_bank3/u_line_data.out_inverse[80]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[80]$_DFF_P_/D
func,slow,u_bank4,in,setup,98.2,u_link_rx.drs_stream_slot[1]$_SDFFE_PP0P_/QN,u_bank4/u_line_data.u_write_buffer.g_slot[1].u_gate.u_cell/ENA
func,slow,u_bank4,in,hold,160.7,u_ingress.req_line[11]$_DFF_P_/QN,u_bank4/u_request_queue.g_slot[3].data[11]$_DFF_P_/D
func,slow,u_bank4,out,setup,139.3,u_bank4/u_line_data.rdat_valid$_SDFF_PP0_/QN,u_mesh_tx.dat_credits[7]$_SDFF_PP0_/D
func,slow,u_bank4,out,hold,63.1,u_bank4/u_pipeline.msg_line_inverse[6]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[4].u_queue.g_entry[1].entry[9]$_DFF_P_/D
func,slow,u_bank5,in,setup,118.2,u_link_rx.drs_stream_slot[1]$_SDFFE_PP0P_/QN,u_bank5/u_line_data.u_write_buffer.g_slot[0].data[97]$_DFF_P_/D
func,slow,u_bank5,in,hold,75.7,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank5,out,setup,137.6,u_bank5/u_line_data.send_stream$_SDFFE_PP0P_/QN,u_mesh_tx.dat_credits[7]$_SDFF_PP0_/D
func,slow,u_bank5,out,hold,57.1,u_bank5/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[11]$_DFF_P_/D
func,slow,u_bank6,in,setup,111.8,u_ingress.u_beat_buffer.read_pointer[7]$_SDFFE_PP0P_/QN,u_bank6/u_line_data.u_write_buffer.g_slot[1].u_gate.u_cell/ENA
func,slow,u_bank6,in,hold,129.1,scan_in[6],u_bank6/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank6,out,setup,153.7,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,slow,u_bank6,out,hold,63.7,u_bank6/u_line_data.out_inverse[146]$_DFF_P_/QN,u_xbar.centre_data[146]$_DFF_P_/D
func,slow,u_bank7,in,setup,124.6,u_link_rx.drs_stream_slot[1]$_SDFFE_PP0P_/QN,u_bank7/u_line_data.u_write_buffer.g_slot[0].data[53]$_DFF_P_/D
func,slow,u_bank7,in,hold,127.8,u_link_tx.ack_msg_credit[7]$_SDFF_PP0_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
func,slow,u_bank7,out,setup,125.2,u_bank7/u_pipeline.msg_line_inverse[22]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.port_hdr[25]$_SDFF_PP0_/D
func,slow,u_bank7,out,hold,81.3,u_bank7/u_line_data.out_inverse[4]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[4]$_DFF_P_/D
func,fast,u_bank0,in,setup,283.4,scan_in[0],u_bank0/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank0,in,hold,70.4,u_reset.bank_rst_n[0]$_DFF_P_/QN,u_bank0/reset$_DFF_P_/D
func,fast,u_bank0,out,setup,305.5,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank0,out,hold,46.4,u_bank0/u_line_data.rdat_txn[2]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[2]$_DFF_P_/D
func,fast,u_bank1,in,setup,304.0,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank1,in,hold,51.0,u_ingress.upd_source[3]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[2].data[10]$_DFF_P_/D
func,fast,u_bank1,out,setup,304.0,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank1,out,hold,26.7,u_bank1/u_pipeline.msg_txn_inverse[7]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[1].u_queue.g_entry[1].entry[47]$_DFF_P_/D
func,fast,u_bank2,in,setup,283.4,scan_in[2],u_bank2/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank2,in,hold,68.2,u_ingress.upd_opcode[10]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[7]$_DFF_P_/D
func,fast,u_bank2,out,setup,310.3,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank2,out,hold,29.6,u_bank2/u_pipeline.msg_txn_inverse[9]$_DFF_P_/QN,u_link_tx.g_queue[2].g_place[2].stored[46]$_DFF_P_/D
func,fast,u_bank3,in,setup,280.4,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank3,in,hold,57.1,u_link_rx.u_snoop_queue.g_entry[1].entry[43]$_DFF_P_/QN,u_bank3/u_snoop_queue.g_slot[0].data[35]$_DFF_P_/D
func,fast,u_bank3,out,setup,313.7,u_bank3/scan_lockup_1/Q,u_ingress.u_beat_buffer.g_entry[3].entry[42]$_DFF_P_/SI
func,fast,u_bank3,out,hold,54.0,u_bank3/u_line_data.out_inverse[80]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[80]$_DFF_P_/D
func,fast,u_bank4,in,setup,289.4,scan_in[4],u_bank4/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank4,in,hold,64.7,u_ingress.req_line[20]$_DFF_P_/QN,u_bank4/u_request_queue.g_slot[3].data[20]$_DFF_P_/D
func,fast,u_bank4,out,setup,304.9,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank4,out,hold,28.7,u_bank4/u_pipeline.msg_line_inverse[6]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[4].u_queue.g_entry[1].entry[9]$_DFF_P_/D
func,fast,u_bank5,in,setup,307.3,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank5,in,hold,35.2,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank5,out,setup,307.3,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank5,out,hold,24.4,u_bank5/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[11]$_DFF_P_/D
func,fast,u_bank6,in,setup,301.6,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank6,in,hold,52.6,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
func,fast,u_bank6,out,setup,301.6,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank6,out,hold,23.2,u_bank6/u_line_data.out_inverse[148]$_DFF_P_/QN,u_xbar.centre_data[148]$_DFF_P_/D
func,fast,u_bank7,in,setup,285.7,scan_in[7],u_bank7/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank7,in,hold,54.0,u_link_tx.ack_msg_credit[7]$_SDFF_PP0_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
func,fast,u_bank7,out,setup,316.8,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank7,out,hold,35.1,u_bank7/u_line_data.out_inverse[4]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[4]$_DFF_P_/D
shift,slow,u_bank0,in,setup,4595.1,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank0,in,hold,152.4,scan_in[0],u_bank0/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank0,out,setup,4595.1,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank0,out,hold,92.3,u_bank0/u_line_data.rdat_txn[2]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[2]$_DFF_P_/D
shift,slow,u_bank1,in,setup,4595.5,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank1,in,hold,113.9,u_ingress.upd_source[3]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[2].data[10]$_DFF_P_/D
shift,slow,u_bank1,out,setup,4595.5,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank1,out,hold,62.0,u_bank1/u_pipeline.msg_txn_inverse[10]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[1].u_queue.g_entry[0].entry[50]$_DFF_P_/D
shift,slow,u_bank2,in,setup,4612.3,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank2,in,hold,141.7,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
shift,slow,u_bank2,out,setup,4612.3,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank2,out,hold,68.7,u_bank2/u_pipeline.msg_txn_inverse[9]$_DFF_P_/QN,u_link_tx.g_queue[2].g_place[2].stored[46]$_DFF_P_/D
shift,slow,u_bank3,in,setup,4613.7,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank3,in,hold,131.6,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank3,out,setup,4613.7,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank3,out,hold,111.8,u_bank3/u_line_data.out_inverse[80]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[80]$_DFF_P_/D
shift,slow,u_bank4,in,setup,4595.8,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank4,in,hold,160.7,u_ingress.req_line[11]$_DFF_P_/QN,u_bank4/u_request_queue.g_slot[3].data[11]$_DFF_P_/D
shift,slow,u_bank4,out,setup,4595.8,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank4,out,hold,63.1,u_bank4/u_pipeline.msg_line_inverse[6]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[4].u_queue.g_entry[1].entry[9]$_DFF_P_/D
shift,slow,u_bank5,in,setup,4604.2,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank5,in,hold,75.7,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank5,out,setup,4604.2,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank5,out,hold,57.1,u_bank5/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[11]$_DFF_P_/D
shift,slow,u_bank6,in,setup,4598.2,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank6,in,hold,129.1,scan_in[6],u_bank6/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank6,out,setup,4598.2,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank6,out,hold,63.7,u_bank6/u_line_data.out_inverse[146]$_DFF_P_/QN,u_xbar.centre_data[146]$_DFF_P_/D
shift,slow,u_bank7,in,setup,4615.0,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank7,in,hold,127.8,u_link_tx.ack_msg_credit[7]$_SDFF_PP0_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
shift,slow,u_bank7,out,setup,4615.0,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank7,out,hold,81.3,u_bank7/u_line_data.out_inverse[4]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[4]$_DFF_P_/D
shift,fast,u_bank0,in,setup,4750.0,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank0,in,hold,70.4,u_reset.bank_rst_n[0]$_DFF_P_/QN,u_bank0/reset$_DFF_P_/D
shift,fast,u_bank0,out,setup,4750.0,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank0,out,hold,46.4,u_bank0/u_line_data.rdat_txn[2]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[2]$_DFF_P_/D
shift,fast,u_bank1,in,setup,4748.5,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank1,in,hold,51.0,u_ingress.upd_source[3]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[2].data[10]$_DFF_P_/D
shift,fast,u_bank1,out,setup,4748.5,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank1,out,hold,26.7,u_bank1/u_pipeline.msg_txn_inverse[7]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[1].u_queue.g_entry[1].entry[47]$_DFF_P_/D
shift,fast,u_bank2,in,setup,4754.8,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank2,in,hold,68.2,u_ingress.upd_opcode[10]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[7]$_DFF_P_/D
shift,fast,u_bank2,out,setup,4754.8,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank2,out,hold,29.6,u_bank2/u_pipeline.msg_txn_inverse[9]$_DFF_P_/QN,u_link_tx.g_queue[2].g_place[2].stored[46]$_DFF_P_/D
shift,fast,u_bank3,in,setup,4761.1,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank3,in,hold,57.1,u_link_rx.u_snoop_queue.g_entry[1].entry[43]$_DFF_P_/QN,u_bank3/u_snoop_queue.g_slot[0].data[35]$_DFF_P_/D
shift,fast,u_bank3,out,setup,4758.2,u_bank3/scan_lockup_1/Q,u_ingress.u_beat_buffer.g_entry[3].entry[42]$_DFF_P_/SI
shift,fast,u_bank3,out,hold,54.0,u_bank3/u_line_data.out_inverse[80]$_DFF_P_/QN,u_link_tx.g_line[1].g_half[0].beat[80]$_DFF_P_/D
shift,fast,u_bank4,in,setup,4749.4,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank4,in,hold,64.7,u_ingress.req_line[20]$_DFF_P_/QN,u_bank4/u_request_queue.g_slot[3].data[20]$_DFF_P_/D
shift,fast,u_bank4,out,setup,4749.4,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank4,out,hold,28.7,u_bank4/u_pipeline.msg_line_inverse[6]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[4].u_queue.g_entry[1].entry[9]$_DFF_P_/D
shift,fast,u_bank5,in,setup,4751.8,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank5,in,hold,35.2,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,fast,u_bank5,out,setup,4751.8,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank5,out,hold,24.4,u_bank5/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[11]$_DFF_P_/D
shift,fast,u_bank6,in,setup,4746.1,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank6,in,hold,52.6,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
shift,fast,u_bank6,out,setup,4746.1,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank6,out,hold,23.2,u_bank6/u_line_data.out_inverse[148]$_DFF_P_/QN,u_xbar.centre_data[148]$_DFF_P_/D
shift,fast,u_bank7,in,setup,4761.3,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank7,in,hold,54.0,u_link_tx.ack_msg_credit[7]$_SDFF_PP0_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
shift,fast,u_bank7,out,setup,4761.3,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank7,out,hold,35.1,u_bank7/u_line_data.out_inverse[4]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[4]$_DFF_P_/D
