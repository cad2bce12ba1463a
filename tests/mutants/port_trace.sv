module port_trace;

  // every word taken at the cable, every register answer and every stop acknowledge edge, with its time
  always @(posedge tambourin_tb.lclk)
    if (tambourin_tb.cable_valid && tambourin_tb.cable_ready)
      $display("TRACE cable %0t %h", $time, tambourin_tb.cable_data);

  always @(posedge tambourin_tb.pclk)
    if (tambourin_tb.reg_ack)
      $display("TRACE register %0t %h %b", $time, tambourin_tb.reg_rdata, tambourin_tb.reg_error);

  always @(tambourin_tb.stop_cclk_ack or tambourin_tb.stop_sclk_ack or tambourin_tb.stop_lclk_ack or tambourin_tb.stop_pclk_ack)
    $display("TRACE acknowledge %0t %b%b%b%b", $time, tambourin_tb.stop_cclk_ack, tambourin_tb.stop_sclk_ack,
             tambourin_tb.stop_lclk_ack, tambourin_tb.stop_pclk_ack);

endmodule

bind tambourin_tb port_trace u_port_trace ();
