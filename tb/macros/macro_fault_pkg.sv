// Macro read-error injection

package macro_fault_pkg;

  // Select the model instance by its hierarchical name, as %m prints it
  string       target  = "";
  int          address = -1;
  logic [63:0] flip    = '0;

  // Count the reads that took the flip
  int unsigned hits = 0;

endpackage
