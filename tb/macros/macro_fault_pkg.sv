// Macro read-error injection

package macro_fault_pkg;

  // Select the model instance by its hierarchical name, as %m prints it
  string       target  = "";
  int          address = -1;
  logic [63:0] flip    = '0;

  // Count the reads that took the flip
  int unsigned hits = 0;

  // Writes of each flit-buffer word memory, by its reduced instance path. Each model enters its
  // path at time zero, so a path that is missing here names no memory.
  int unsigned writes [string];

  // Words written into each slot-table memory, by reduced instance path and address
  logic [33:0] table_words [string];

  function automatic string table_key(string path, int address);
    return $sformatf("%s#%0d", plain_path(path), address);
  endfunction

  // Reduce an instance path to a form that RTL and flattened netlists share
  // A flattened gate-level netlist escapes the names and may prefix each instance with another
  // "u_", so backslashes, spaces and every "u_" are dropped before two paths are compared.
  function automatic string plain_path(string path);
    string result;
    int i;
    result = "";
    i = 0;
    while (i < path.len()) begin
      if (path[i] == "\\" || path[i] == " ") begin
        i = i + 1;
      end else if (i + 1 < path.len() && path[i] == "u" && path[i + 1] == "_") begin
        i = i + 2;
      end else begin
        result = {result, string'(path[i])};
        i = i + 1;
      end
    end
    return result;
  endfunction

  // Enter a memory instance with no writes
  function automatic string enter(string path);
    string key;
    key = plain_path(path);
    writes[key] = 0;
    return key;
  endfunction

  // Restart every count from zero
  function automatic void clear_writes();
    foreach (writes[key]) writes[key] = 0;
  endfunction

  // Tell whether the calling model instance is the one selected
  function automatic bit selected(string path);
    return target != "" && plain_path(target) == plain_path(path);
  endfunction

endpackage
