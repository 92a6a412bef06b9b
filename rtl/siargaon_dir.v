module siargaon_dir (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         pclk,
    input  wire         presetn,

    input  wire         d2d_req0_valid,
    input  wire [95:0]  d2d_req0_flit,
    input  wire         d2d_req1_valid,
    input  wire [95:0]  d2d_req1_flit,
    output wire [3:0]   d2d_req_credit,

    output wire         d2d_cpl0_valid,
    output wire [63:0]  d2d_cpl0_flit,
    input  wire         d2d_cpl0_credit,
    output wire         d2d_cpl1_valid,
    output wire [63:0]  d2d_cpl1_flit,
    input  wire         d2d_cpl1_credit,

    output wire [3:0]   mesh_s0_inv_valid,
    output wire [63:0]  mesh_s0_inv_flit_b0,
    output wire [63:0]  mesh_s0_inv_flit_b1,
    output wire [63:0]  mesh_s0_inv_flit_b2,
    output wire [63:0]  mesh_s0_inv_flit_b3,
    input  wire [3:0]   mesh_s0_inv_credit,
    input  wire         mesh_s0_ack_valid,
    input  wire [23:0]  mesh_s0_ack_msg,

    output wire [3:0]   mesh_s1_inv_valid,
    output wire [63:0]  mesh_s1_inv_flit_b0,
    output wire [63:0]  mesh_s1_inv_flit_b1,
    output wire [63:0]  mesh_s1_inv_flit_b2,
    output wire [63:0]  mesh_s1_inv_flit_b3,
    input  wire [3:0]   mesh_s1_inv_credit,
    input  wire         mesh_s1_ack_valid,
    input  wire [23:0]  mesh_s1_ack_msg,

    output wire [3:0]   mesh_s2_inv_valid,
    output wire [63:0]  mesh_s2_inv_flit_b0,
    output wire [63:0]  mesh_s2_inv_flit_b1,
    output wire [63:0]  mesh_s2_inv_flit_b2,
    output wire [63:0]  mesh_s2_inv_flit_b3,
    input  wire [3:0]   mesh_s2_inv_credit,
    input  wire         mesh_s2_ack_valid,
    input  wire [23:0]  mesh_s2_ack_msg,

    output wire [3:0]   mesh_s3_inv_valid,
    output wire [63:0]  mesh_s3_inv_flit_b0,
    output wire [63:0]  mesh_s3_inv_flit_b1,
    output wire [63:0]  mesh_s3_inv_flit_b2,
    output wire [63:0]  mesh_s3_inv_flit_b3,
    input  wire [3:0]   mesh_s3_inv_credit,
    input  wire         mesh_s3_ack_valid,
    input  wire [23:0]  mesh_s3_ack_msg,

    input  wire         apb_psel,
    input  wire         apb_penable,
    input  wire         apb_pwrite,
    input  wire [11:0]  apb_paddr,
    input  wire [31:0]  apb_pwdata,
    output wire [31:0]  apb_prdata,
    output wire         apb_pready,
    output wire         apb_pslverr,
    output wire         apb_irq,

    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [12:0]  scan_in,
    output wire [12:0]  scan_out
);

    localparam FLIT_WIDTH = 54;

    // resets
    wire rst_n_sync;
    wire presetn_sync;

    dir_reset_sync u_rst_sync (
        .clk(clk),
        .async_rst_n(rst_n),
        .rst_n(rst_n_sync)
    );

    dir_reset_sync u_presetn_sync (
        .clk(pclk),
        .async_rst_n(presetn),
        .rst_n(presetn_sync)
    );

    // registers
    wire       ready;
    wire       cfg_enable;
    wire [1:0] cfg_die;
    wire [3:0] err_ecc_single;
    wire [3:0] err_ecc_fine;
    wire [3:0] err_ecc_coarse;
    wire [43:0] err_log;
    wire [3:0] err_ack_drop;
    wire [3:0] err_flit_drop;
    wire [3:0] lane0_drop;
    wire [3:0] lane1_drop;

    apb_regs u_apb (
        .pclk(pclk),
        .presetn(presetn_sync),
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .apb_psel(apb_psel),
        .apb_penable(apb_penable),
        .apb_pwrite(apb_pwrite),
        .apb_paddr(apb_paddr),
        .apb_pwdata(apb_pwdata),
        .apb_prdata(apb_prdata),
        .apb_pready(apb_pready),
        .apb_pslverr(apb_pslverr),
        .apb_irq(apb_irq),
        .ready(ready),
        .cfg_enable(cfg_enable),
        .cfg_die(cfg_die),
        .err_ecc_single(err_ecc_single),
        .err_ecc_fine(err_ecc_fine),
        .err_ecc_coarse(err_ecc_coarse),
        .err_log(err_log),
        .err_ack_drop(err_ack_drop),
        .err_flit_drop(err_flit_drop),
        .queue_drop({|lane1_drop, |lane0_drop})
    );

    // one register stage on every slice control input, placed beside the
    // slice, so all four slices leave reset in the same cycle. The copies are
    // equal and must be kept apart by synthesis.
    reg [3:0] slice_rst_n_q;
    reg [3:0] slice_enable_q;
    reg [7:0] slice_die_q;

    always @(posedge clk) begin
        slice_rst_n_q <= {4{rst_n_sync}};
        slice_enable_q <= {4{cfg_enable}};
        slice_die_q <= {4{cfg_die}};
    end

    // request path
    wire [FLIT_WIDTH-1:0] lane0_flit;
    wire [FLIT_WIDTH-1:0] lane1_flit;
    wire [3:0]            lane0_write;
    wire [3:0]            lane1_write;
    wire [3:0]            queue_credit;
    wire                  link_start = ready & cfg_enable;

    spine_router #(
        .FLIT_WIDTH(FLIT_WIDTH)
    ) u_router (
        .clk(clk),
        .rst_n(rst_n_sync),
        .d2d_req0_valid(d2d_req0_valid),
        .d2d_req0_flit(d2d_req0_flit),
        .d2d_req1_valid(d2d_req1_valid),
        .d2d_req1_flit(d2d_req1_flit),
        .d2d_req_credit(d2d_req_credit),
        .lane0_flit(lane0_flit),
        .lane1_flit(lane1_flit),
        .lane0_write(lane0_write),
        .lane1_write(lane1_write),
        .queue_credit(queue_credit)
    );

    wire [3:0]            req_valid;
    wire [3:0]            req_credit;
    wire [FLIT_WIDTH-1:0] req_flit0;
    wire [FLIT_WIDTH-1:0] req_flit1;
    wire [FLIT_WIDTH-1:0] req_flit2;
    wire [FLIT_WIDTH-1:0] req_flit3;

    spine_credit_queue #(
        .FLIT_WIDTH(FLIT_WIDTH)
    ) u_queue0 (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .link_start(link_start),
        .cfg_enable(cfg_enable),
        .lane0_write(lane0_write[0]),
        .lane1_write(lane1_write[0]),
        .lane0_flit(lane0_flit),
        .lane1_flit(lane1_flit),
        .lane0_drop(lane0_drop[0]),
        .lane1_drop(lane1_drop[0]),
        .credit_pulse(queue_credit[0]),
        .req_valid(req_valid[0]),
        .req_flit(req_flit0),
        .req_credit(req_credit[0])
    );

    spine_credit_queue #(
        .FLIT_WIDTH(FLIT_WIDTH)
    ) u_queue1 (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .link_start(link_start),
        .cfg_enable(cfg_enable),
        .lane0_write(lane0_write[1]),
        .lane1_write(lane1_write[1]),
        .lane0_flit(lane0_flit),
        .lane1_flit(lane1_flit),
        .lane0_drop(lane0_drop[1]),
        .lane1_drop(lane1_drop[1]),
        .credit_pulse(queue_credit[1]),
        .req_valid(req_valid[1]),
        .req_flit(req_flit1),
        .req_credit(req_credit[1])
    );

    spine_credit_queue #(
        .FLIT_WIDTH(FLIT_WIDTH)
    ) u_queue2 (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .link_start(link_start),
        .cfg_enable(cfg_enable),
        .lane0_write(lane0_write[2]),
        .lane1_write(lane1_write[2]),
        .lane0_flit(lane0_flit),
        .lane1_flit(lane1_flit),
        .lane0_drop(lane0_drop[2]),
        .lane1_drop(lane1_drop[2]),
        .credit_pulse(queue_credit[2]),
        .req_valid(req_valid[2]),
        .req_flit(req_flit2),
        .req_credit(req_credit[2])
    );

    spine_credit_queue #(
        .FLIT_WIDTH(FLIT_WIDTH)
    ) u_queue3 (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .link_start(link_start),
        .cfg_enable(cfg_enable),
        .lane0_write(lane0_write[3]),
        .lane1_write(lane1_write[3]),
        .lane0_flit(lane0_flit),
        .lane1_flit(lane1_flit),
        .lane0_drop(lane0_drop[3]),
        .lane1_drop(lane1_drop[3]),
        .credit_pulse(queue_credit[3]),
        .req_valid(req_valid[3]),
        .req_flit(req_flit3),
        .req_credit(req_credit[3])
    );

    // completion path
    wire [3:0]   cpl_valid;
    wire [255:0] cpl_flit;
    wire [3:0]   cpl_credit;

    spine_cpl_merge u_merge (
        .clk(clk),
        .rst_n(rst_n_sync),
        .scan_en(scan_en),
        .link_start(ready),
        .cpl_valid(cpl_valid),
        .cpl_flit(cpl_flit),
        .cpl_credit(cpl_credit),
        .d2d_cpl0_valid(d2d_cpl0_valid),
        .d2d_cpl0_flit(d2d_cpl0_flit),
        .d2d_cpl0_credit(d2d_cpl0_credit),
        .d2d_cpl1_valid(d2d_cpl1_valid),
        .d2d_cpl1_flit(d2d_cpl1_flit),
        .d2d_cpl1_credit(d2d_cpl1_credit)
    );

    // slices, scan chains 0 to 7 run through them in order
    wire [7:0] chain1;
    wire [7:0] chain2;
    wire [7:0] chain3;

    dir_slice u_slice0 (
        .clk(clk),
        .rst_n(slice_rst_n_q[0]),
        .req_valid(req_valid[0]),
        .req_flit({{(96-FLIT_WIDTH){1'b0}}, req_flit0}),
        .req_credit(req_credit[0]),
        .cpl_valid(cpl_valid[0]),
        .cpl_flit(cpl_flit[0 +: 64]),
        .cpl_credit(cpl_credit[0]),
        .cfg_slice(2'd0),
        .cfg_die(slice_die_q[0 +: 2]),
        .cfg_enable(slice_enable_q[0]),
        .err_ecc_single(err_ecc_single[0]),
        .err_ecc_fine(err_ecc_fine[0]),
        .err_ecc_coarse(err_ecc_coarse[0]),
        .err_log(err_log[0 +: 11]),
        .err_ack_drop(err_ack_drop[0]),
        .err_flit_drop(err_flit_drop[0]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(scan_in[7:0]),
        .scan_out(chain1),
        .inv_valid(mesh_s0_inv_valid),
        .inv_flit_b0(mesh_s0_inv_flit_b0),
        .inv_flit_b1(mesh_s0_inv_flit_b1),
        .inv_flit_b2(mesh_s0_inv_flit_b2),
        .inv_flit_b3(mesh_s0_inv_flit_b3),
        .inv_credit(mesh_s0_inv_credit),
        .ack_valid(mesh_s0_ack_valid),
        .ack_msg(mesh_s0_ack_msg)
    );

    dir_slice u_slice1 (
        .clk(clk),
        .rst_n(slice_rst_n_q[1]),
        .req_valid(req_valid[1]),
        .req_flit({{(96-FLIT_WIDTH){1'b0}}, req_flit1}),
        .req_credit(req_credit[1]),
        .cpl_valid(cpl_valid[1]),
        .cpl_flit(cpl_flit[64 +: 64]),
        .cpl_credit(cpl_credit[1]),
        .cfg_slice(2'd1),
        .cfg_die(slice_die_q[2 +: 2]),
        .cfg_enable(slice_enable_q[1]),
        .err_ecc_single(err_ecc_single[1]),
        .err_ecc_fine(err_ecc_fine[1]),
        .err_ecc_coarse(err_ecc_coarse[1]),
        .err_log(err_log[11 +: 11]),
        .err_ack_drop(err_ack_drop[1]),
        .err_flit_drop(err_flit_drop[1]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(chain1),
        .scan_out(chain2),
        .inv_valid(mesh_s1_inv_valid),
        .inv_flit_b0(mesh_s1_inv_flit_b0),
        .inv_flit_b1(mesh_s1_inv_flit_b1),
        .inv_flit_b2(mesh_s1_inv_flit_b2),
        .inv_flit_b3(mesh_s1_inv_flit_b3),
        .inv_credit(mesh_s1_inv_credit),
        .ack_valid(mesh_s1_ack_valid),
        .ack_msg(mesh_s1_ack_msg)
    );

    dir_slice u_slice2 (
        .clk(clk),
        .rst_n(slice_rst_n_q[2]),
        .req_valid(req_valid[2]),
        .req_flit({{(96-FLIT_WIDTH){1'b0}}, req_flit2}),
        .req_credit(req_credit[2]),
        .cpl_valid(cpl_valid[2]),
        .cpl_flit(cpl_flit[128 +: 64]),
        .cpl_credit(cpl_credit[2]),
        .cfg_slice(2'd2),
        .cfg_die(slice_die_q[4 +: 2]),
        .cfg_enable(slice_enable_q[2]),
        .err_ecc_single(err_ecc_single[2]),
        .err_ecc_fine(err_ecc_fine[2]),
        .err_ecc_coarse(err_ecc_coarse[2]),
        .err_log(err_log[22 +: 11]),
        .err_ack_drop(err_ack_drop[2]),
        .err_flit_drop(err_flit_drop[2]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(chain2),
        .scan_out(chain3),
        .inv_valid(mesh_s2_inv_valid),
        .inv_flit_b0(mesh_s2_inv_flit_b0),
        .inv_flit_b1(mesh_s2_inv_flit_b1),
        .inv_flit_b2(mesh_s2_inv_flit_b2),
        .inv_flit_b3(mesh_s2_inv_flit_b3),
        .inv_credit(mesh_s2_inv_credit),
        .ack_valid(mesh_s2_ack_valid),
        .ack_msg(mesh_s2_ack_msg)
    );

    dir_slice u_slice3 (
        .clk(clk),
        .rst_n(slice_rst_n_q[3]),
        .req_valid(req_valid[3]),
        .req_flit({{(96-FLIT_WIDTH){1'b0}}, req_flit3}),
        .req_credit(req_credit[3]),
        .cpl_valid(cpl_valid[3]),
        .cpl_flit(cpl_flit[192 +: 64]),
        .cpl_credit(cpl_credit[3]),
        .cfg_slice(2'd3),
        .cfg_die(slice_die_q[6 +: 2]),
        .cfg_enable(slice_enable_q[3]),
        .err_ecc_single(err_ecc_single[3]),
        .err_ecc_fine(err_ecc_fine[3]),
        .err_ecc_coarse(err_ecc_coarse[3]),
        .err_log(err_log[33 +: 11]),
        .err_ack_drop(err_ack_drop[3]),
        .err_flit_drop(err_flit_drop[3]),
        .test_mode(test_mode),
        .scan_en(scan_en),
        .scan_in(chain3),
        .scan_out(scan_out[7:0]),
        .inv_valid(mesh_s3_inv_valid),
        .inv_flit_b0(mesh_s3_inv_flit_b0),
        .inv_flit_b1(mesh_s3_inv_flit_b1),
        .inv_flit_b2(mesh_s3_inv_flit_b2),
        .inv_flit_b3(mesh_s3_inv_flit_b3),
        .inv_credit(mesh_s3_inv_credit),
        .ack_valid(mesh_s3_ack_valid),
        .ack_msg(mesh_s3_ack_msg)
    );

    // chains 8 to 12 are stitched through the top's own registers in layout
    assign scan_out[12:8] = 5'd0;

    wire unused_scan = ^scan_in[12:8];

endmodule
