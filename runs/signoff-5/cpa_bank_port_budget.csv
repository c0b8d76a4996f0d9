level,port,direction,width,edge,layers,max_delay_ps,min_delay_ps,reference_pin,timed_modes
cpa_bank,clk,input,1,south,M5,-,-,clock,func shift
cpa_bank,csr_error,output,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,csr_error_code[1:0],output,2,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,csr_error_entry[4:0],output,5,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,csr_occupancy[5:0],output,6,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,csr_request_accepted,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,csr_snoop_accepted,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,hom_read_credit,input,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_credit[3:0],input,4,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_dest[1:0],output,2,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_entry[4:0],output,5,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_line[36:0],output,37,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_node[7:0],output,8,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_opcode[3:0],output,4,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_txn[11:0],output,12,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,msg_valid,output,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_data[255:0],output,256,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_dest,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_entry[4:0],output,5,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_grant[1:0],input,2,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_half,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_node[7:0],output,8,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_request[1:0],output,2,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_txn[11:0],output,12,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rdat_valid,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_credit,output,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_line[36:0],input,37,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_node[7:0],input,8,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_opcode[3:0],input,4,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_txn[11:0],input,12,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,req_valid,input,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,rst_n,input,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,scan_en,input,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,shift
cpa_bank,scan_in[1:0],input,2,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,scan_out[1:0],output,2,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,shift
cpa_bank,snp_credit,output,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,snp_line[36:0],input,37,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,snp_node[7:0],input,8,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,snp_opcode[3:0],input,4,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,snp_txn[11:0],input,12,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,snp_valid,input,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,upd_credit,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,upd_entry[4:0],input,5,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,upd_opcode[3:0],input,4,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,upd_source[1:0],input,2,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,upd_valid,input,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,wdat_credit,output,1,south,M3,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,wdat_data[255:0],input,256,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,wdat_entry[4:0],input,5,south,M3 M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,wdat_half,input,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
cpa_bank,wdat_valid,input,1,south,M5,778,0,u_snoop_queue.g_slot[0].data[0]$_DFF_P_/CLK,func shift
