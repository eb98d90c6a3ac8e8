// Stuck bit in one macro word, set by the bench and applied by the macro models
package rce_tb_fault_pkg;

  bit active = 1'b0;
  string unit_name = "";
  string macro_name = "";
  int word = 0;
  int position = 0;
  bit value = 1'b0;

  // The macro whose instance path names both the unit and the macro reads bit position of the word stuck at
  // value. The stored word is left as written, so the macro is sound again once the fault is removed.
  function automatic void stick(string unit, string macro, int address, int bit_index, bit stuck);
    unit_name = unit;
    macro_name = macro;
    word = address;
    position = bit_index;
    value = stuck;
    active = 1'b1;
  endfunction

  function automatic void remove();
    active = 1'b0;
  endfunction

  function automatic bit names(string path, string part);
    for (int i = 0; i + part.len() <= path.len(); i++)
      if (path.substr(i, i + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic bit selects(string path);
    return names(path, unit_name) && names(path, macro_name);
  endfunction

endpackage
