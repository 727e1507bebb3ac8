package iarb_activity_pkg;

  typedef enum int {
    TRACKER_ENTRY,
    TRACKER_WAITS,
    QUEUE_HEAD,
    PACKER_BUFFER,
    PACKER_OPEN,
    PACKER_OUTPUT,
    PORT_HEADER,
    PORT_DATA,
    SKID_HEADER,
    SKID_DATA
  } group_e;

  // a GATED register is clocked when its gate is enabled, an ENABLED one every cycle with a load on its
  // enable, and a FREE one every cycle with a load on each change of value
  typedef enum int {GATED, ENABLED, FREE} clocking_e;

  localparam int MESSAGE_LIMIT = 5;

  class counts;
    string  name;
    string  key;
    bit     file;
    longint registers;
    longint bits;
    longint clocked;
    longint loading;
    longint changing;
    longint missed;
    longint stray;

    function new(string name, bit file);
      this.name = name;
      this.file = file;
    endfunction
  endclass

  counts file_ports[$];
  counts groups[group_e];
  longint errors;

  function automatic string group_name(group_e group);
    case (group)
      TRACKER_ENTRY: return "tracker entries";
      TRACKER_WAITS: return "tracker wait rows";
      QUEUE_HEAD:    return "queue head buffers";
      PACKER_BUFFER: return "packer line buffers";
      PACKER_OPEN:   return "packer open flit slots";
      PACKER_OUTPUT: return "packer output register";
      PORT_HEADER:   return "ingress port headers";
      PORT_DATA:     return "ingress port data";
      SKID_HEADER:   return "ingress skid headers";
      default:       return "ingress skid data";
    endcase
  endfunction

  function automatic counts group_counts(group_e group);
    if (!groups.exists(group))
      groups[group] = new(group_name(group), 1'b0);
    return groups[group];
  endfunction

  // rows sort by file, the write port first
  function automatic counts file_counts(string file, bit write, longint bits);
    counts port = new({file, write ? " write" : " read"}, 1'b1);
    port.key = {file, write ? " 0" : " 1"};
    port.registers = 1;
    port.bits = bits;
    file_ports.push_back(port);
    return port;
  endfunction

  // instance path of the scope that holds a monitor
  function automatic string parent(string path);
    for (int i = path.len() - 1; i > 0; i--)
      if (path[i] == ".")
        return path.substr(0, i - 1);
    return "";
  endfunction

  function automatic string count_text(longint value, bit shown);
    return shown ? $sformatf("%0d", value) : "-";
  endfunction

  function automatic string padded(string text, int width);
    string result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void print_row(counts row, longint cycles, string prefix);
    string name = row.name;
    real share = 0.0;
    if (prefix.len() > 0 && name.len() > prefix.len() && name.substr(0, prefix.len() - 1) == prefix)
      name = name.substr(prefix.len() + 1, name.len() - 1);
    if (row.registers > 0 && cycles > 0)
      share = 100.0 * real'(row.loading) / (real'(row.registers) * real'(cycles));
    $display("%s %5d %6d %9d %9d %9s %6s %6s %7.2f", padded(name, 28), row.registers, row.bits, row.clocked, row.loading,
             count_text(row.changing, !row.file), count_text(row.missed, row.file), count_text(row.stray, row.file), share);
  endfunction

  // the ports of each file, then the flop groups, in register-cycles
  function automatic void report(string test, longint cycles, string prefix, int files);
    file_ports.sort() with (item.key);
    if (file_ports.size() != 2 * files) begin
      $error("activity: %0d register file ports monitored, %0d expected", file_ports.size(), 2 * files);
      errors++;
    end
    for (int group = TRACKER_ENTRY; group <= SKID_DATA; group++) begin
      if (!groups.exists(group_e'(group)) || groups[group_e'(group)].registers == 0) begin
        $error("activity: no registers monitored in the %s", group_name(group_e'(group)));
        errors++;
      end
    end
    $display("ACTIVITY REPORT test %s, %0d core clock cycles", test, cycles);
    $display("%s %5s %6s %9s %9s %9s %6s %6s %7s", padded("row", 28), "regs", "bits", "clocked", "loading", "changing",
             "missed", "stray", "load %");
    foreach (file_ports[i])
      print_row(file_ports[i], cycles, prefix);
    foreach (groups[group])
      print_row(groups[group], cycles, prefix);
    if (errors == 0)
      $display("ACTIVITY PASS");
    else
      $display("ACTIVITY FAIL %0d errors", errors);
  endfunction

endpackage
