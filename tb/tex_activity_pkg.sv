package tex_activity_pkg;

  // enabled cycles of each macro, counted by its model under its instance
  // path, which a flat netlist keeps as one escaped name
  longint reads[string];
  longint writes[string];

  function automatic void enrol(string macro_path);
    reads[macro_path] = 0;
    writes[macro_path] = 0;
  endfunction

  function automatic void count(string macro_path, bit write);
    if (write)
      writes[macro_path]++;
    else
      reads[macro_path]++;
  endfunction

endpackage
