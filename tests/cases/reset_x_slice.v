module bier_slice (clk, rst_n, desc_valid, desc_ready, copy_valid, copy_req, stat_flags, scan_en, test_mode);
 input clk;
 input rst_n;
 input desc_valid;
 output desc_ready;
 output [1:0] copy_valid;
 output [1:0] copy_req;
 output [3:0] stat_flags;
 input scan_en;
 input test_mode;

 wire ready_n;
 wire valid_d;
 wire valid_n;
 wire request_d;
 wire request_q;
 wire request_n;
 wire low;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 DFFHQNx1_ASAP7_75t_L ready_flop (.CLK(clk), .D(rst_n), .QN(ready_n));
 INVx1_ASAP7_75t_R ready_inverter (.A(ready_n), .Y(desc_ready));
 AND2x2_ASAP7_75t_R valid_gate (.A(rst_n), .B(desc_valid), .Y(valid_d));
 DFFHQNx1_ASAP7_75t_L valid_flop (.CLK(clk), .D(valid_d), .QN(valid_n));
 INVx1_ASAP7_75t_SL valid_inverter (.A(valid_n), .Y(copy_valid[0]));
 AND2x2_ASAP7_75t_R request_gate (.A(rst_n), .B(request_n), .Y(request_d));
 DFFHQNx1_ASAP7_75t_L request_flop (.CLK(clk), .D(request_d), .QN(request_q));
 INVx1_ASAP7_75t_R request_inverter (.A(request_q), .Y(request_n));
 assign copy_valid[1] = low;
 assign copy_req[0] = low;
 assign copy_req[1] = request_n;
 assign stat_flags = { low, low, low, low };
endmodule
