// Data crossbar slice for one bank column

module cpa_xbar_slice
  import cpa_pkg::*;
#(
  parameter int COLUMN = 0
) (
  // Streams into the banks
  input  logic [ENTRY_BITS-1:0] mesh_in_entry,
  input  logic mesh_in_half,
  input  logic [DATA_BITS-1:0] mesh_in_data,
  input  logic [ENTRY_BITS-1:0] link_in_entry,
  input  logic link_in_half,
  input  logic [DATA_BITS-1:0] link_in_data,
  input  logic [1:0] write_valid,
  input  logic [1:0] write_from_link,

  // Bank data inputs, north bank first
  output logic [1:0] wdat_valid,
  output logic [1:0][ENTRY_BITS-1:0] wdat_entry,
  output logic [1:0] wdat_half,
  output logic [1:0][DATA_BITS-1:0] wdat_data,

  // Bank data outputs, north bank first
  input  logic [1:0] rdat_valid,
  input  logic [1:0] rdat_dest,
  input  logic [1:0] rdat_half,
  input  logic [1:0][ENTRY_BITS-1:0] rdat_entry,
  input  logic [1:0][NODE_BITS-1:0] rdat_node,
  input  logic [1:0][TXN_BITS-1:0] rdat_txn,
  input  logic [1:0][DATA_BITS-1:0] rdat_data,

  // Banks-to-mesh stream, running west
  input  logic mesh_east_valid,
  input  logic mesh_east_half,
  input  logic [NODE_BITS-1:0] mesh_east_node,
  input  logic [TXN_BITS-1:0] mesh_east_txn,
  input  logic [DATA_BITS-1:0] mesh_east_data,
  output logic mesh_west_valid,
  output logic mesh_west_half,
  output logic [NODE_BITS-1:0] mesh_west_node,
  output logic [TXN_BITS-1:0] mesh_west_txn,
  output logic [DATA_BITS-1:0] mesh_west_data,

  // Banks-to-link stream, running east
  input  logic link_west_valid,
  input  logic [BANK_BITS-1:0] link_west_bank,
  input  logic [ENTRY_BITS-1:0] link_west_entry,
  input  logic link_west_half,
  input  logic [DATA_BITS-1:0] link_west_data,
  output logic link_east_valid,
  output logic [BANK_BITS-1:0] link_east_bank,
  output logic [ENTRY_BITS-1:0] link_east_entry,
  output logic link_east_half,
  output logic [DATA_BITS-1:0] link_east_data
);

  localparam logic [1:0][BANK_BITS-1:0] BANK_NUMBER = {BANK_BITS'(COLUMN + BANKS / 2), BANK_BITS'(COLUMN)};

  // Select the inbound stream for each bank
  always_comb begin
    for (int row = 0; row < 2; row++) begin
      wdat_valid[row] = write_valid[row];
      wdat_entry[row] = write_from_link[row] ? link_in_entry : mesh_in_entry;
      wdat_half[row] = write_from_link[row] ? link_in_half : mesh_in_half;
      wdat_data[row] = write_from_link[row] ? link_in_data : mesh_in_data;
    end
  end

  // Merge this column's beats into the outbound streams
  logic [1:0] to_mesh;
  logic [1:0] to_link;

  always_comb begin
    mesh_west_valid = mesh_east_valid;
    mesh_west_half = mesh_east_half;
    mesh_west_node = mesh_east_node;
    mesh_west_txn = mesh_east_txn;
    mesh_west_data = mesh_east_data;
    link_east_valid = link_west_valid;
    link_east_bank = link_west_bank;
    link_east_entry = link_west_entry;
    link_east_half = link_west_half;
    link_east_data = link_west_data;
    for (int row = 0; row < 2; row++) begin
      to_mesh[row] = rdat_valid[row] && rdat_dest[row] == 1'(STREAM_MESH);
      to_link[row] = rdat_valid[row] && rdat_dest[row] == 1'(STREAM_LINK);
      mesh_west_valid = mesh_west_valid | to_mesh[row];
      mesh_west_half = mesh_west_half | (rdat_half[row] & to_mesh[row]);
      mesh_west_node = mesh_west_node | (rdat_node[row] & {NODE_BITS{to_mesh[row]}});
      mesh_west_txn = mesh_west_txn | (rdat_txn[row] & {TXN_BITS{to_mesh[row]}});
      mesh_west_data = mesh_west_data | (rdat_data[row] & {DATA_BITS{to_mesh[row]}});
      link_east_valid = link_east_valid | to_link[row];
      link_east_bank = link_east_bank | (BANK_NUMBER[row] & {BANK_BITS{to_link[row]}});
      link_east_entry = link_east_entry | (rdat_entry[row] & {ENTRY_BITS{to_link[row]}});
      link_east_half = link_east_half | (rdat_half[row] & to_link[row]);
      link_east_data = link_east_data | (rdat_data[row] & {DATA_BITS{to_link[row]}});
    end
  end

endmodule
