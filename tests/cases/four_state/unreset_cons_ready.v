// Stand-in for the top with every control output from a reset flop but cons_ready, whose flop has no reset.
module wqe_cache (clk, rst_n, hclk, hresetn, test_mode, scan_en, scan_in, scan_out, db_valid, db_ready, db_queue,
  db_pi, rdreq_valid, rdreq_ready, rdreq_addr, rdreq_tag, cpl_valid, cpl_tag, cpl_beat, cpl_data, cpl_credit,
  cons_valid, cons_ready, cons_queue, desc_resp, desc_hit, desc_queue, desc_valid, desc_last, desc_data, ahb_sel,
  ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_burst, ahb_prot, ahb_wdata, ahb_ready, ahb_readyout, ahb_rdata,
  ahb_resp);
 input clk;
 input rst_n;
 input hclk;
 input hresetn;
 input test_mode;
 input scan_en;
 input [27:0] scan_in;
 output [27:0] scan_out;
 input db_valid;
 output db_ready;
 input [9:0] db_queue;
 input [15:0] db_pi;
 output rdreq_valid;
 input rdreq_ready;
 output [51:0] rdreq_addr;
 output [5:0] rdreq_tag;
 input cpl_valid;
 input [5:0] cpl_tag;
 input [1:0] cpl_beat;
 input [511:0] cpl_data;
 output cpl_credit;
 input cons_valid;
 output cons_ready;
 input [9:0] cons_queue;
 output desc_resp;
 output desc_hit;
 output [9:0] desc_queue;
 output desc_valid;
 output desc_last;
 output [511:0] desc_data;
 input ahb_sel;
 input [15:0] ahb_addr;
 input [1:0] ahb_trans;
 input ahb_write;
 input [2:0] ahb_size;
 input [2:0] ahb_burst;
 input [3:0] ahb_prot;
 input [31:0] ahb_wdata;
 input ahb_ready;
 output ahb_readyout;
 output [31:0] ahb_rdata;
 output ahb_resp;

 wire low;
 wire db_ready_d;
 wire rdreq_valid_d;
 wire cpl_credit_d;
 wire desc_d;
 wire readyout_d;
 wire resp_d;
 wire cons_ready_q;
 wire cons_ready_d;
 wire [9:0] desc_queue_n;

 TIELOx1_ASAP7_75t_L tie (.L(low));
 assign scan_out = 28'b0;
 assign rdreq_addr = 52'b0;
 assign desc_data = 512'b0;
 assign ahb_rdata = 32'b0;

 // Reset flops: QN = rst_n & input
 NAND2x1_ASAP7_75t_L db_ready_nand (.Y(db_ready_d), .A(rst_n), .B(db_valid));
 DFFHQNx1_ASAP7_75t_L db_ready_reg (.QN(db_ready), .D(db_ready_d), .CLK(clk));
 NAND2x1_ASAP7_75t_L rdreq_valid_nand (.Y(rdreq_valid_d), .A(rst_n), .B(cons_valid));
 DFFHQNx1_ASAP7_75t_L rdreq_valid_reg (.QN(rdreq_valid), .D(rdreq_valid_d), .CLK(clk));
 NAND2x1_ASAP7_75t_L cpl_credit_nand (.Y(cpl_credit_d), .A(rst_n), .B(cpl_valid));
 DFFHQNx1_ASAP7_75t_L cpl_credit_reg (.QN(cpl_credit), .D(cpl_credit_d), .CLK(clk));
 NAND2x1_ASAP7_75t_L desc_nand (.Y(desc_d), .A(rst_n), .B(low));
 DFFHQNx1_ASAP7_75t_L desc_resp_reg (.QN(desc_resp), .D(desc_d), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L desc_hit_reg (.QN(desc_hit), .D(desc_d), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L desc_valid_reg (.QN(desc_valid), .D(desc_d), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L desc_last_reg (.QN(desc_last), .D(desc_d), .CLK(clk));
 NAND2x1_ASAP7_75t_L readyout_nand (.Y(readyout_d), .A(hresetn), .B(ahb_ready));
 DFFHQNx1_ASAP7_75t_L readyout_reg (.QN(ahb_readyout), .D(readyout_d), .CLK(hclk));
 NAND2x1_ASAP7_75t_L resp_nand (.Y(resp_d), .A(hresetn), .B(low));
 DFFHQNx1_ASAP7_75t_L resp_reg (.QN(ahb_resp), .D(resp_d), .CLK(hclk));

 // Data flops without reset: rdreq_tag loads with rdreq_valid, desc_queue holds X while desc_valid is low
 DFFHQNx1_ASAP7_75t_L tag_reg_0 (.QN(rdreq_tag[0]), .D(cons_queue[0]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L tag_reg_1 (.QN(rdreq_tag[1]), .D(cons_queue[1]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L tag_reg_2 (.QN(rdreq_tag[2]), .D(cons_queue[2]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L tag_reg_3 (.QN(rdreq_tag[3]), .D(cons_queue[3]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L tag_reg_4 (.QN(rdreq_tag[4]), .D(cons_queue[4]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L tag_reg_5 (.QN(rdreq_tag[5]), .D(cons_queue[5]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_0 (.QN(desc_queue[0]), .D(desc_queue[0]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_1 (.QN(desc_queue[1]), .D(desc_queue[1]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_2 (.QN(desc_queue[2]), .D(desc_queue[2]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_3 (.QN(desc_queue[3]), .D(desc_queue[3]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_4 (.QN(desc_queue[4]), .D(desc_queue[4]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_5 (.QN(desc_queue[5]), .D(desc_queue[5]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_6 (.QN(desc_queue[6]), .D(desc_queue[6]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_7 (.QN(desc_queue[7]), .D(desc_queue[7]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_8 (.QN(desc_queue[8]), .D(desc_queue[8]), .CLK(clk));
 DFFHQNx1_ASAP7_75t_L queue_reg_9 (.QN(desc_queue[9]), .D(desc_queue[9]), .CLK(clk));

 // Sticky cons_ready without reset: it starts at X and never leaves it
 OR2x2_ASAP7_75t_L cons_ready_or (.Y(cons_ready_d), .A(cons_ready), .B(cons_valid));
 INVx1_ASAP7_75t_L cons_ready_inv (.Y(cons_ready_q), .A(cons_ready_d));
 DFFHQNx1_ASAP7_75t_L cons_ready_reg (.QN(cons_ready), .D(cons_ready_q), .CLK(clk));
endmodule
