mode,corner,bank,direction,check,slack_ps,startpoint,endpoint
func,slow,u_bank0,in,setup,114.1,u_link_rx.drs_stream_slot[0]$_DFFE_PP_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].data[68]$_DFF_P_/D
func,slow,u_bank0,in,hold,153.6,u_ingress.u_beat_buffer.g_entry[6].entry[208]$_DFF_P_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].data[208]$_DFF_P_/D
func,slow,u_bank0,out,setup,67.1,u_bank0/u_pipeline.msg_dest[0]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.port_hdr[49]$_DFF_P_/D
func,slow,u_bank0,out,hold,101.0,u_bank0/u_line_data.rdat_txn[10]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[10]$_DFF_P_/D
func,slow,u_bank1,in,setup,115.0,u_link_rx.drs_stream_slot[0]$_DFFE_PP_/QN,u_bank1/u_line_data.u_write_buffer.g_slot[1].data[138]$_DFF_P_/D
func,slow,u_bank1,in,hold,109.0,u_ingress.upd_entry[8]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
func,slow,u_bank1,out,setup,74.6,u_bank1/u_pipeline.msg_valid$_SDFF_PP0_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank1,out,hold,65.4,u_bank1/u_pipeline.msg_txn_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[1].u_queue.g_entry[0].entry[48]$_DFF_P_/D
func,slow,u_bank2,in,setup,154.2,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,slow,u_bank2,in,hold,123.2,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
func,slow,u_bank2,out,setup,73.9,u_bank2/u_pipeline.msg_valid$_SDFF_PP0_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank2,out,hold,63.7,u_bank2/u_pipeline.csr_error_entry[3]$_DFF_P_/QN,u_regs.error_entry[13]$_DFF_P_/D
func,slow,u_bank3,in,setup,123.0,u_ingress.u_beat_buffer.read_pointer[1]$_DFFE_PP_/QN,u_bank3/u_line_data.u_write_buffer.g_slot[0].u_gate.u_cell/ENA
func,slow,u_bank3,in,hold,135.0,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank3,out,setup,80.8,u_bank3/u_pipeline.msg_valid$_SDFF_PP0_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank3,out,hold,92.3,u_bank3/u_snoop_queue.credit$_SDFF_PP0_/QN,u_link_rx.snp_bank_credits[9]$_DFF_P_/D
func,slow,u_bank4,in,setup,88.7,u_link_rx.drs_stream_slot[0]$_DFFE_PP_/QN,u_bank4/u_line_data.u_write_buffer.g_slot[1].data[68]$_DFF_P_/D
func,slow,u_bank4,in,hold,147.1,u_mesh_tx.u_rsp_channel.msg_credit[4]$_DFF_P_/QN,u_bank4/u_pipeline.credit_pulse[1]$_DFF_P_/D
func,slow,u_bank4,out,setup,113.2,u_bank4/u_pipeline.msg_dest[1]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank4,out,hold,56.2,u_bank4/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[4].u_queue.g_entry[0].entry[11]$_DFF_P_/D
func,slow,u_bank5,in,setup,99.1,u_link_rx.drs_stream_slot[0]$_DFFE_PP_/QN,u_bank5/u_line_data.u_write_buffer.g_slot[0].data[19]$_DFF_P_/D
func,slow,u_bank5,in,hold,62.0,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank5,out,setup,129.6,u_bank5/u_pipeline.msg_dest[0]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank5,out,hold,56.6,u_bank5/u_pipeline.msg_line_inverse[32]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[35]$_DFF_P_/D
func,slow,u_bank6,in,setup,116.3,u_ingress.u_beat_buffer.read_pointer[2]$_DFFE_PP_/QN,u_bank6/u_line_data.u_write_buffer.g_slot[0].data[219]$_DFF_P_/D
func,slow,u_bank6,in,hold,126.4,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
func,slow,u_bank6,out,setup,96.3,u_bank6/u_pipeline.msg_dest[0]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.credits[7]$_SDFF_PP0_/D
func,slow,u_bank6,out,hold,62.6,u_bank6/u_pipeline.csr_error_entry[2]$_DFF_P_/QN,u_regs.error_entry[32]$_DFF_P_/D
func,slow,u_bank7,in,setup,93.4,scan_in[7],u_bank7/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,slow,u_bank7,in,hold,149.6,u_link_tx.ack_msg_credit[7]$_DFF_P_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
func,slow,u_bank7,out,setup,120.3,u_bank7/u_pipeline.msg_line_inverse[31]$_DFF_P_/QN,u_link_tx.g_queue[15].ahead[1]$_DFFE_PP_/D
func,slow,u_bank7,out,hold,81.2,u_bank7/u_line_data.out_inverse[241]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[241]$_DFF_P_/D
func,fast,u_bank0,in,setup,281.1,scan_in[0],u_bank0/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank0,in,hold,68.5,u_ingress.u_beat_buffer.g_entry[6].entry[208]$_DFF_P_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].data[208]$_DFF_P_/D
func,fast,u_bank0,out,setup,300.5,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank0,out,hold,49.2,u_bank0/u_line_data.rdat_node[1]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[13]$_DFF_P_/D
func,fast,u_bank1,in,setup,304.3,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank1,in,hold,50.8,u_ingress.upd_entry[8]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
func,fast,u_bank1,out,setup,304.3,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank1,out,hold,27.3,u_bank1/u_pipeline.csr_error_entry[4]$_DFF_P_/QN,u_regs.error_entry[9]$_DFF_P_/D
func,fast,u_bank2,in,setup,285.8,scan_in[2],u_bank2/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank2,in,hold,64.6,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
func,fast,u_bank2,out,setup,298.2,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank2,out,hold,26.4,u_bank2/u_pipeline.csr_error_entry[1]$_DFF_P_/QN,u_regs.error_entry[11]$_DFF_P_/D
func,fast,u_bank3,in,setup,287.5,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank3,in,hold,69.3,u_link_rx.u_snoop_queue.g_entry[1].entry[13]$_DFF_P_/QN,u_bank3/u_snoop_queue.g_slot[0].data[5]$_DFF_P_/D
func,fast,u_bank3,out,setup,303.0,u_bank3/scan_lockup_1/Q,u_ingress.u_link_update_queue.g_entry[1].entry_target[2]$_DFF_P_/SI
func,fast,u_bank3,out,hold,45.0,u_bank3/u_snoop_queue.credit$_SDFF_PP0_/QN,u_link_rx.snp_bank_credits[9]$_DFF_P_/D
func,fast,u_bank4,in,setup,279.1,scan_in[4],u_bank4/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank4,in,hold,65.1,u_mesh_tx.u_rsp_channel.msg_credit[4]$_DFF_P_/QN,u_bank4/u_pipeline.credit_pulse[1]$_DFF_P_/D
func,fast,u_bank4,out,setup,294.3,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank4,out,hold,24.7,u_bank4/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[4].u_queue.g_entry[0].entry[11]$_DFF_P_/D
func,fast,u_bank5,in,setup,303.7,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank5,in,hold,28.6,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank5,out,setup,303.7,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank5,out,hold,22.1,u_bank5/u_pipeline.msg_txn_inverse[3]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[1].entry[43]$_DFF_P_/D
func,fast,u_bank6,in,setup,303.8,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank6,in,hold,53.0,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
func,fast,u_bank6,out,setup,303.8,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank6,out,hold,26.3,u_bank6/u_pipeline.csr_error_entry[1]$_DFF_P_/QN,u_regs.error_entry[31]$_DFF_P_/D
func,fast,u_bank7,in,setup,266.9,scan_in[7],u_bank7/u_line_data.rdat_node[2]$_DFFE_PP_/SI
func,fast,u_bank7,in,hold,64.6,u_link_tx.ack_msg_credit[7]$_DFF_P_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
func,fast,u_bank7,out,setup,305.9,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
func,fast,u_bank7,out,hold,38.4,u_bank7/u_line_data.out_inverse[241]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[241]$_DFF_P_/D
shift,slow,u_bank0,in,setup,4593.5,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank0,in,hold,153.6,u_ingress.u_beat_buffer.g_entry[6].entry[208]$_DFF_P_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].data[208]$_DFF_P_/D
shift,slow,u_bank0,out,setup,4593.5,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank0,out,hold,101.0,u_bank0/u_line_data.rdat_txn[10]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[10]$_DFF_P_/D
shift,slow,u_bank1,in,setup,4599.0,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank1,in,hold,109.0,u_ingress.upd_entry[8]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
shift,slow,u_bank1,out,setup,4599.0,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank1,out,hold,65.4,u_bank1/u_pipeline.msg_txn_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_rsp_channel.g_queue[1].u_queue.g_entry[0].entry[48]$_DFF_P_/D
shift,slow,u_bank2,in,setup,4598.7,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank2,in,hold,123.2,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
shift,slow,u_bank2,out,setup,4598.7,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank2,out,hold,63.7,u_bank2/u_pipeline.csr_error_entry[3]$_DFF_P_/QN,u_regs.error_entry[13]$_DFF_P_/D
shift,slow,u_bank3,in,setup,4608.6,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank3,in,hold,135.0,scan_in[3],u_bank3/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank3,out,setup,4608.6,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank3,out,hold,92.3,u_bank3/u_snoop_queue.credit$_SDFF_PP0_/QN,u_link_rx.snp_bank_credits[9]$_DFF_P_/D
shift,slow,u_bank4,in,setup,4585.7,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank4,in,hold,147.1,u_mesh_tx.u_rsp_channel.msg_credit[4]$_DFF_P_/QN,u_bank4/u_pipeline.credit_pulse[1]$_DFF_P_/D
shift,slow,u_bank4,out,setup,4585.7,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank4,out,hold,56.2,u_bank4/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[4].u_queue.g_entry[0].entry[11]$_DFF_P_/D
shift,slow,u_bank5,in,setup,4596.4,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank5,in,hold,62.0,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,slow,u_bank5,out,setup,4596.4,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank5,out,hold,56.6,u_bank5/u_pipeline.msg_line_inverse[32]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[0].entry[35]$_DFF_P_/D
shift,slow,u_bank6,in,setup,4598.5,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank6,in,hold,126.4,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
shift,slow,u_bank6,out,setup,4598.5,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank6,out,hold,62.6,u_bank6/u_pipeline.csr_error_entry[2]$_DFF_P_/QN,u_regs.error_entry[32]$_DFF_P_/D
shift,slow,u_bank7,in,setup,4601.2,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank7,in,hold,149.6,u_link_tx.ack_msg_credit[7]$_DFF_P_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
shift,slow,u_bank7,out,setup,4601.2,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,slow,u_bank7,out,hold,81.2,u_bank7/u_line_data.out_inverse[241]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[241]$_DFF_P_/D
shift,fast,u_bank0,in,setup,4745.0,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank0,in,hold,68.5,u_ingress.u_beat_buffer.g_entry[6].entry[208]$_DFF_P_/QN,u_bank0/u_line_data.u_write_buffer.g_slot[1].data[208]$_DFF_P_/D
shift,fast,u_bank0,out,setup,4745.0,u_bank0/scan_lockup_0/Q,u_bank0/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank0,out,hold,49.2,u_bank0/u_line_data.rdat_node[1]$_DFFE_PP_/QN,u_mesh_tx.mesh_out_dat_tag[13]$_DFF_P_/D
shift,fast,u_bank1,in,setup,4748.8,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank1,in,hold,50.8,u_ingress.upd_entry[8]$_DFF_P_/QN,u_bank1/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
shift,fast,u_bank1,out,setup,4748.8,u_bank1/scan_lockup_0/Q,u_bank1/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank1,out,hold,27.3,u_bank1/u_pipeline.csr_error_entry[4]$_DFF_P_/QN,u_regs.error_entry[9]$_DFF_P_/D
shift,fast,u_bank2,in,setup,4742.7,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank2,in,hold,64.6,u_ingress.upd_entry[13]$_DFF_P_/QN,u_bank2/u_update_queue.g_slot[3].data[3]$_DFF_P_/D
shift,fast,u_bank2,out,setup,4742.7,u_bank2/scan_lockup_0/Q,u_bank2/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank2,out,hold,26.4,u_bank2/u_pipeline.csr_error_entry[1]$_DFF_P_/QN,u_regs.error_entry[11]$_DFF_P_/D
shift,fast,u_bank3,in,setup,4756.2,u_bank3/scan_lockup_0/Q,u_bank3/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank3,in,hold,69.3,u_link_rx.u_snoop_queue.g_entry[1].entry[13]$_DFF_P_/QN,u_bank3/u_snoop_queue.g_slot[0].data[5]$_DFF_P_/D
shift,fast,u_bank3,out,setup,4747.5,u_bank3/scan_lockup_1/Q,u_ingress.u_link_update_queue.g_entry[1].entry_target[2]$_DFF_P_/SI
shift,fast,u_bank3,out,hold,45.0,u_bank3/u_snoop_queue.credit$_SDFF_PP0_/QN,u_link_rx.snp_bank_credits[9]$_DFF_P_/D
shift,fast,u_bank4,in,setup,4738.8,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank4,in,hold,65.1,u_mesh_tx.u_rsp_channel.msg_credit[4]$_DFF_P_/QN,u_bank4/u_pipeline.credit_pulse[1]$_DFF_P_/D
shift,fast,u_bank4,out,setup,4738.8,u_bank4/scan_lockup_0/Q,u_bank4/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank4,out,hold,24.7,u_bank4/u_pipeline.msg_line_inverse[8]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[4].u_queue.g_entry[0].entry[11]$_DFF_P_/D
shift,fast,u_bank5,in,setup,4748.3,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank5,in,hold,28.6,scan_in[5],u_bank5/u_line_data.rdat_node[2]$_DFFE_PP_/SI
shift,fast,u_bank5,out,setup,4748.3,u_bank5/scan_lockup_0/Q,u_bank5/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank5,out,hold,22.1,u_bank5/u_pipeline.msg_txn_inverse[3]$_DFF_P_/QN,u_mesh_tx.u_snp_channel.g_queue[5].u_queue.g_entry[1].entry[43]$_DFF_P_/D
shift,fast,u_bank6,in,setup,4748.3,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank6,in,hold,53.0,u_reset.bank_rst_n[6]$_DFF_P_/QN,u_bank6/reset$_DFF_P_/D
shift,fast,u_bank6,out,setup,4748.3,u_bank6/scan_lockup_0/Q,u_bank6/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank6,out,hold,26.3,u_bank6/u_pipeline.csr_error_entry[1]$_DFF_P_/QN,u_regs.error_entry[31]$_DFF_P_/D
shift,fast,u_bank7,in,setup,4750.4,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank7,in,hold,64.6,u_link_tx.ack_msg_credit[7]$_DFF_P_/QN,u_bank7/u_pipeline.credit_pulse[3]$_DFF_P_/D
shift,fast,u_bank7,out,setup,4750.4,u_bank7/scan_lockup_0/Q,u_bank7/u_pipeline.g_entry[5].g_present.u_entry.line[34]$_DFF_P_/SI
shift,fast,u_bank7,out,hold,38.4,u_bank7/u_line_data.out_inverse[241]$_DFF_P_/QN,u_link_tx.g_line[0].g_half[0].beat[241]$_DFF_P_/D
