// A register of a clock controller that misses an edge, as one that an asynchronous input meets inside its
// setup window. The testbench names the domain and the register and holds split_hold over one edge. A netlist
// has no clock_control module, so nothing is bound there and the testbench sees no probe.
module split_capture_probe;

  int domain = -1;
  int forced = -1;
  logic [1:0] held_state;
  logic held_gate;
  logic held_ack;
  logic [2:0] held_count;

  function automatic bit contains(string text, string part);
    for (int i = 0; i + part.len() <= text.len(); i++)
      if (text.substr(i, i + part.len() - 1) == part) return 1;
    return 0;
  endfunction

  initial begin
    string path;
    path = $sformatf("%m");
    if (contains(path, "u_core_clock")) domain = 0;
    else if (contains(path, "u_sample_clock")) domain = 1;
    else if (contains(path, "u_link_clock")) domain = 2;
    else if (contains(path, "u_register_clock")) domain = 3;
    if (domain >= 0) tambourin_tb.split_probes++;
  end

  always @(tambourin_tb.split_hold) begin
    if (tambourin_tb.split_hold && tambourin_tb.split_domain == domain && forced < 0) begin
      forced = tambourin_tb.split_register;
      case (forced)
        0: begin
          held_state = clock_control.state;
          force clock_control.state = type(clock_control.state)'(held_state);
        end
        1: begin
          held_gate = clock_control.gate_enable;
          force clock_control.gate_enable = held_gate;
        end
        2: begin
          held_ack = clock_control.stop_ack;
          force clock_control.stop_ack = held_ack;
        end
        default: begin
          held_count = clock_control.hold_count;
          force clock_control.hold_count = held_count;
        end
      endcase
    end else if (!tambourin_tb.split_hold && forced >= 0) begin
      case (forced)
        0: release clock_control.state;
        1: release clock_control.gate_enable;
        2: release clock_control.stop_ack;
        default: release clock_control.hold_count;
      endcase
      forced = -1;
    end
  end

endmodule

bind clock_control split_capture_probe u_split_capture ();
