// Stuck-at fault that the memory models apply, for the BIST tests
package rsb_memory_fault_pkg;

  // Instance path fragment of the memory to break, empty for none
  string stuck_instance = "";
  int stuck_address = 0;
  int stuck_bit = 0;
  bit stuck_value = 1'b0;

endpackage
