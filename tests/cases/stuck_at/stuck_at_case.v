// ============================================================================
// stuck_at_case.v    Small netlist with known stuck-at fault classes
// ============================================================================

// The consensus term u_consensus (b and c) is redundant in
// y = a b + !a c + b c, so its output stuck-at 0 cannot be detected.
// x0 is a flop outside the chain, so z = x0 and a is known only when a is 0.
// u_blocked takes b and a tie-low, so w is 0 for every pattern: its A input
// stuck-at 1 is activated but blocked by the constant, and its stuck-at 0
// class is never activated.
module stuck_at_case (clk,
    scan_en,
    scan_in,
    a,
    b,
    d_in,
    en_in,
    y,
    z,
    w,
    scan_out);
 input clk;
 input scan_en;
 input scan_in;
 input a;
 input b;
 input d_in;
 input en_in;
 output y;
 output z;
 output w;
 output scan_out;

 wire a_n;
 wire c;
 wire term_ab;
 wire term_ac;
 wire term_bc;
 wire r0_qn;
 wire r1_qn;
 wire x0_qn;
 wire shift_1;
 wire gated_clk;
 wire tie_low;

 INVx1_ASAP7_75t_R u_a_inverter (.A(a),
    .Y(a_n));
 INVx1_ASAP7_75t_L u_c_inverter (.A(r0_qn),
    .Y(c));
 AND2x2_ASAP7_75t_R u_term_ab (.A(a),
    .B(b),
    .Y(term_ab));
 AND2x2_ASAP7_75t_SL u_term_ac (.A(a_n),
    .B(c),
    .Y(term_ac));
 AND2x2_ASAP7_75t_R u_consensus (.A(b),
    .B(c),
    .Y(term_bc));
 OR3x1_ASAP7_75t_R u_sum (.A(term_ab),
    .B(term_ac),
    .C(term_bc),
    .Y(y));
 AND2x2_ASAP7_75t_R u_unknown (.A(x0_qn),
    .B(a),
    .Y(z));
 TIELOx1_ASAP7_75t_R u_tie (.L(tie_low));
 AND2x2_ASAP7_75t_R u_blocked (.A(b),
    .B(tie_low),
    .Y(w));
 ICGx1_ASAP7_75t_R u_gate (.CLK(clk),
    .ENA(en_in),
    .SE(scan_en),
    .GCLK(gated_clk));
 SDFHx1_ASAP7_75t_R r0 (.CLK(clk),
    .D(d_in),
    .SE(scan_en),
    .SI(scan_in),
    .QN(r0_qn));
 BUFx2_ASAP7_75t_R u_shift_buffer (.A(r0_qn),
    .Y(shift_1));
 SDFHx1_ASAP7_75t_R r1 (.CLK(gated_clk),
    .D(y),
    .SE(scan_en),
    .SI(shift_1),
    .QN(r1_qn));
 BUFx2_ASAP7_75t_R u_out_buffer (.A(r1_qn),
    .Y(scan_out));
 DFFHQNx1_ASAP7_75t_R x0 (.CLK(clk),
    .D(a),
    .QN(x0_qn));
endmodule
