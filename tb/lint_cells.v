// Kit cell ports for lint
/* verilator lint_off UNUSEDSIGNAL */
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  assign GCLK = CLK;
endmodule
/* verilator lint_on UNUSEDSIGNAL */
