// Writes of each memory model, counted under its instance name
package wcb_macro_writes_pkg;

  string           names [$];
  longint unsigned writes [$];

  function automatic int add_memory(string name);
    names.push_back(name);
    writes.push_back(0);
    return names.size() - 1;
  endfunction

  function automatic void count_write(int number);
    writes[number] = writes[number] + 1;
  endfunction

endpackage
