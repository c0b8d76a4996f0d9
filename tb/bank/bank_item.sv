// Bank bench input item

package bank_item_pkg;

  import bank_txn_pkg::*;

  typedef enum int {
    PORT_REQ,
    PORT_SNP,
    PORT_UPD,
    PORT_WDAT
  } port_e;

  // One transfer waiting for its input port
  class bank_item;
    port_e port;
    bank_txn owner;
    logic [1:0] source;
    logic [3:0] opcode;
    logic [4:0] entry;
    bit half;
    logic [255:0] data;
    bank_item after [$];
    int driven = -1;

    function new(port_e port, bank_txn owner);
      this.port = port;
      this.owner = owner;
    endfunction

    // Wait for the data beats in after, driven in an earlier step
    function bit ready(int now);
      foreach (after[index]) begin
        if (after[index].driven < 0 || after[index].driven >= now) return 0;
      end
      return 1;
    endfunction
  endclass

endpackage
