package sram_fault_pkg;

  // STUCK BIT SETTINGS
  int    stuck_enable   = 0;
  string stuck_instance = "";
  int    stuck_address  = 0;
  int    stuck_bit      = 0;
  int    stuck_value    = 0;

  // NAME MATCH
  // Both names are compared after backslashes and spaces are dropped and every '/' is read as '.',
  // so an escaped flattened name such as \u_buffer.u_ram_high.u_macro matches u_buffer.u_ram_high.u_macro.
  // A model matches when its full name equals stuck_instance or ends in '.' followed by it. Any leading
  // hierarchy is therefore accepted, but a suffix that starts inside a name (am_high.u_macro) is not.
  function automatic string plain_name(string name);
    string result = "";
    for (int index = 0; index < name.len(); index++) begin
      byte character = name[index];
      if (character == "/") begin
        result = {result, "."};
      end else if (character != "\\" && character != " ") begin
        result = {result, name.substr(index, index)};
      end
    end
    return result;
  endfunction

  function automatic bit instance_matches(string full_name, string suffix);
    string name   = plain_name(full_name);
    string target = plain_name(suffix);
    int    start  = name.len() - target.len();
    if (target.len() == 0 || start < 0) begin
      return 1'b0;
    end
    if (name.substr(start, name.len() - 1) != target) begin
      return 1'b0;
    end
    return start == 0 || name[start - 1] == ".";
  endfunction

  // The name is only compared once a fault is enabled, so runs without one pay nothing per read.
  function automatic bit stuck_applies(string full_name, int address);
    return stuck_enable != 0 && address == stuck_address && instance_matches(full_name, stuck_instance);
  endfunction

endpackage
