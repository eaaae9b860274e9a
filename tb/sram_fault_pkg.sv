package sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // STUCK BIT SETTINGS
  int    stuck_enable   = 0;
  string stuck_instance = "";
  int    stuck_address  = 0;
  int    stuck_bit      = 0;
  int    stuck_value    = 0;

  // FAULTY READ RECORD
  // A model notes every read whose word the stuck bit changes. The bench clears the record before each
  // MBIST start and at reset, so the time is that of the run's first faulty read.
  realtime faulty_read_ns   = -1.0;
  string   faulty_read_name = "";
  int      faulty_reads     = 0;

  function automatic void clear_faulty_reads();
    faulty_read_ns   = -1.0;
    faulty_read_name = "";
    faulty_reads     = 0;
  endfunction

  function automatic void note_faulty_read(string full_name);
    if (faulty_reads == 0) begin
      faulty_read_ns   = $realtime;
      faulty_read_name = full_name;
    end
    faulty_reads++;
  endfunction

  // COLLISION RULE
  // With collision_check set, a two-port model raises an error when both ports access one address at
  // one edge. The kit gives no arc between the two clock pins and the macro has no conflict handling.
  int collision_check = 0;
  int collisions      = 0;

  // NAME MATCH
  // Both names are compared after backslashes and spaces are dropped and every '/' is read as '.',
  // so an escaped flattened name such as \u_buffer.u_ram_high.u_macro matches u_buffer.u_ram_high.u_macro.
  // A model matches when the setting's segments equal the last segments of its full name. Any leading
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

  function automatic void split_name(string name, ref string segments [$]);
    int start = 0;
    segments.delete();
    for (int index = 0; index <= name.len(); index++) begin
      if (index == name.len() || name[index] == ".") begin
        segments.push_back(index > start ? name.substr(start, index - 1) : "");
        start = index + 1;
      end
    end
  endfunction

  // The gate-level simulation puts u_ in front of a macro's flattened instance name, so the partition's
  // table shows as u_ch0.u_u_table.u_ram.u_macro. A segment of the full name may therefore carry that
  // prefix over a setting's segment that begins with u_ itself, which every instance name here does.
  // A partial segment such as ram_high still matches nothing.
  function automatic bit instance_matches(string full_name, string suffix);
    string names [$];
    string targets [$];
    if (plain_name(suffix).len() == 0) begin
      return 1'b0;
    end
    split_name(plain_name(full_name), names);
    split_name(plain_name(suffix), targets);
    if (targets.size() > names.size()) begin
      return 1'b0;
    end
    for (int index = 1; index <= targets.size(); index++) begin
      string name     = names[names.size() - index];
      string target   = targets[targets.size() - index];
      bit    prefixed = target.len() > 2 && target.substr(0, 1) == "u_" && name == {"u_", target};
      if (name != target && !prefixed) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The simulator copies the locals of every function that it inlines into each call of the access
  // that uses it, string queues too. A class method stays a call of its own, so the name is compared,
  // and its strings built, only once a fault is enabled at that address.
  class name_rule;
    static function bit applies(string full_name, string suffix);
      return instance_matches(full_name, suffix);
    endfunction
  endclass

  function automatic bit stuck_applies(string full_name, int address);
    return stuck_enable != 0 && address == stuck_address && name_rule::applies(full_name, stuck_instance);
  endfunction

  // PIN TIMING
  // With pin_check set, a model notes every change of a functional pin of a port (MEN, WEN, REN,
  // ADDR, DIN, BM) outside the time step of a rising edge of that port's clock, while the port's
  // BIST_EN is low. A change in that step counts as at the edge whichever of the two runs first. The
  // models cannot see test_mode, so the bench sets pin_check only outside test mode and once reset
  // has cleared the flops. Mode pins get no exception: whatever follows mbist_mode must change at an
  // edge, so the bench moves mbist_mode only at a rising clk edge.
  int      pin_check = 0;
  int      pin_changes_all = 0;
  int      pin_changes [$];          // per model
  realtime pin_change_ns [$];        // the model's latest, in ns
  string   pin_change_name [$];      // its pin

  function automatic realtime now_ns();
    return $realtime;
  endfunction

  function automatic void note_pin_change(int model, string pin, realtime moment_ns);
    pin_changes[model]++;
    pin_change_ns[model]   = moment_ns;
    pin_change_name[model] = pin;
    pin_changes_all++;
  endfunction

  // FUNCTIONAL WRITE RECORD
  // Entry 2 * model + port counts the port's functional writes, with the address and the time in ns
  // of the latest, so the bench can tell which writes a reset let through.
  int      functional_writes [$];
  int      functional_write_address [$];
  realtime functional_write_ns [$];

  function automatic void note_functional_write(int model, bit port, int address);
    int entry = 2 * model + int'(port);
    functional_writes[entry]++;
    functional_write_address[entry] = address;
    functional_write_ns[entry]      = $realtime;
  endfunction

  // MODEL REGISTER
  // Each model registers its full name and its number of ports at time 0, so a preload's name is
  // matched once, when the bench sets it, and not at every access.
  string model_names [$];
  int    model_ports [$];

  // BIST ACCESS COUNTS
  // Entry 2 * model + port counts the accesses that the port's BIST pin set has made since the last
  // clear_bist_counts. A step that writes and reads counts in all three.
  int bist_writes [$];
  int bist_reads  [$];
  int bist_both   [$];

  function automatic int register_model(string full_name, int ports = 2);
    model_names.push_back(full_name);
    model_ports.push_back(ports);
    pin_changes.push_back(0);
    pin_change_ns.push_back(-1.0);
    pin_change_name.push_back("");
    repeat (2) begin
      bist_writes.push_back(0);
      bist_reads.push_back(0);
      bist_both.push_back(0);
      functional_writes.push_back(0);
      functional_write_address.push_back(-1);
      functional_write_ns.push_back(-1.0);
    end
    return model_names.size() - 1;
  endfunction

  function automatic void note_bist_access(int model, bit port, bit write, bit read);
    int entry = 2 * model + int'(port);
    if (write) bist_writes[entry]++;
    if (read) bist_reads[entry]++;
    if (write && read) bist_both[entry]++;
  endfunction

  function automatic void clear_bist_counts();
    foreach (bist_writes[entry]) begin
      bist_writes[entry] = 0;
      bist_reads[entry]  = 0;
      bist_both[entry]   = 0;
    end
  endfunction

  // PRELOAD SETTINGS
  // A preload writes one word of one two-port macro at the model's next A_CLK edge, before port A's
  // access at that edge, and is then removed. add_preload returns the number of two-port models that the
  // name matched, and the bench counts what was applied.
  int preload_model    [$];
  int preload_address  [$];
  int preload_value    [$];
  int preloads_waiting = 0;
  int preloads_applied = 0;

  function automatic int add_preload(string instance_name, int address, int value);
    int matched = 0;
    foreach (model_names[index]) begin
      if (model_ports[index] == 2 && instance_matches(model_names[index], instance_name)) begin
        preload_model.push_back(index);
        preload_address.push_back(address);
        preload_value.push_back(value);
        preloads_waiting++;
        matched++;
      end
    end
    return matched;
  endfunction

  function automatic void remove_preload(int index);
    preload_model.delete(index);
    preload_address.delete(index);
    preload_value.delete(index);
    preloads_waiting--;
    preloads_applied++;
  endfunction

endpackage
