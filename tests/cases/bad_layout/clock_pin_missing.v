module usbl_chip (clk_core,
    rst_n,
    sync_in,
    irq);
 input clk_core;
 input rst_n;
 input sync_in;
 output irq;

 wire core_clock;
 wire gated_clock;
 wire leaf_clock;
 wire enable;
 wire \u_core.u_control.flag ;

 sg13g2_IOPadIn u_pad_clk_core (.p2c(core_clock),
    .pad(clk_core));
 sg13g2_slgcp_1 \u_core.u_control.u_clock_gate_request.u_cell  (.GATE(enable),
    .SCE(rst_n),
    .CLK(core_clock),
    .GCLK(gated_clock));
 sg13g2_buf_8 clkbuf_0_gated_clock (.A(gated_clock),
    .X(leaf_clock));
 sg13g2_dfrbpq_1 \u_core.u_control.enable$_DFF_PN0_  (.Q(enable),
    .CLK(core_clock),
    .D(sync_in),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_core.u_control.flag$_DFF_PN0_  (.Q(\u_core.u_control.flag ),
    .D(sync_in),
    .RESET_B(rst_n));
 sg13g2_dfrbpq_1 \u_core.u_spi_slave.irq$_DFF_PN0_  (.Q(irq),
    .CLK(leaf_clock),
    .D(\u_core.u_control.flag ),
    .RESET_B(rst_n));
endmodule
