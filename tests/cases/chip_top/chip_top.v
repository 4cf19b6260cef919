// Chip top that holds the WQE cache alone, with every block port on a chip port of the same name.
module chip_top (
  clk, rst_n, hclk, hresetn, test_mode, scan_en, scan_in, scan_out,
  db_valid, db_ready, db_queue, db_pi,
  rdreq_valid, rdreq_ready, rdreq_addr, rdreq_tag,
  cpl_valid, cpl_tag, cpl_beat, cpl_data, cpl_credit,
  cons_valid, cons_ready, cons_queue,
  desc_resp, desc_hit, desc_queue, desc_valid, desc_last, desc_data,
  ahb_sel, ahb_addr, ahb_trans, ahb_write, ahb_size, ahb_burst, ahb_prot, ahb_wdata, ahb_ready,
  ahb_readyout, ahb_rdata, ahb_resp
);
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

  wqe_cache u_wqe_cache (
    .clk(clk), .rst_n(rst_n), .hclk(hclk), .hresetn(hresetn), .test_mode(test_mode), .scan_en(scan_en),
    .scan_in(scan_in), .scan_out(scan_out),
    .db_valid(db_valid), .db_ready(db_ready), .db_queue(db_queue), .db_pi(db_pi),
    .rdreq_valid(rdreq_valid), .rdreq_ready(rdreq_ready), .rdreq_addr(rdreq_addr), .rdreq_tag(rdreq_tag),
    .cpl_valid(cpl_valid), .cpl_tag(cpl_tag), .cpl_beat(cpl_beat), .cpl_data(cpl_data), .cpl_credit(cpl_credit),
    .cons_valid(cons_valid), .cons_ready(cons_ready), .cons_queue(cons_queue),
    .desc_resp(desc_resp), .desc_hit(desc_hit), .desc_queue(desc_queue), .desc_valid(desc_valid),
    .desc_last(desc_last), .desc_data(desc_data),
    .ahb_sel(ahb_sel), .ahb_addr(ahb_addr), .ahb_trans(ahb_trans), .ahb_write(ahb_write), .ahb_size(ahb_size),
    .ahb_burst(ahb_burst), .ahb_prot(ahb_prot), .ahb_wdata(ahb_wdata), .ahb_ready(ahb_ready),
    .ahb_readyout(ahb_readyout), .ahb_rdata(ahb_rdata), .ahb_resp(ahb_resp)
  );
endmodule
