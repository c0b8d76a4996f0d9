level,port,direction,width,edge,layers,max_delay_ps,min_delay_ps,reference_pin,timed_modes
cpa_top,ahb_haddr[11:0],input,12,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hrdata[31:0],output,32,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hready,input,1,south,M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hreadyout,output,1,south,M5,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hresp,output,1,south,M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hsel,input,1,south,M5,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hsize[2:0],input,3,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_htrans[1:0],input,2,south,M5,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hwdata[31:0],input,32,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,ahb_hwrite,input,1,south,M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,clk,input,1,south,M7,-,-,clock,func shift
cpa_top,link_rx_credit[3:0],output,4,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,link_rx_flit[255:0],input,256,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,link_rx_valid,input,1,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,link_tx_credit[3:0],input,4,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,link_tx_flit[255:0],output,256,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,link_tx_valid,output,1,east,M4,500,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_dat_credit,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_dat_data[255:0],input,256,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_dat_tag[8:0],input,9,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_dat_valid,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_req_credit,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_req_hdr[95:0],input,96,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_req_valid,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_rsp_credit,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_rsp_hdr[95:0],input,96,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_in_rsp_valid,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_dat_credit,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_dat_data[255:0],output,256,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_dat_tag[20:0],output,21,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_dat_valid,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_rsp_credit,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_rsp_hdr[95:0],output,96,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_rsp_valid,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_snp_credit,input,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_snp_hdr[95:0],output,96,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,mesh_out_snp_valid,output,1,west,M4,720,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,rst_n,input,1,south,M5,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,scan_en,input,1,south,M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,shift
cpa_top,scan_in[7:0],input,8,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,func shift
cpa_top,scan_out[7:0],output,8,south,M5 M7,600,0,u_mesh_tx.u_snp_channel.g_queue[2].u_queue.g_entry[0].entry[13]$_DFF_P_/CLK,shift
