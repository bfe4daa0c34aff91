// Gated clock pulse counts

package clock_gate_pulses;

  // groups
  localparam int EQ     = 0;
  localparam int OUT    = 1;
  localparam int RGN    = 2;
  localparam int SLV    = 3;
  localparam int GROUPS = 4;

  // The gate instances are named u_eq_gate to u_slv_gate both in the RTL and in a flattened netlist.
  localparam string GATE_NAMES [GROUPS] = '{"u_eq_gate", "u_out_gate", "u_rgn_gate", "u_slv_gate"};

  longint pulses [GROUPS];
  int     probes [GROUPS];
  int     strays = 0;

  function automatic int group_of(string path);
    string name;
    for (int group = 0; group < GROUPS; group++) begin
      name = GATE_NAMES[group];
      for (int start = 0; start + name.len() <= path.len(); start++) begin
        if (path.substr(start, start + name.len() - 1) == name) begin
          return group;
        end
      end
    end
    return -1;
  endfunction

endpackage
