module spine_router #(
    parameter FLIT_WIDTH = 54
) (
    input  wire                  clk,
    input  wire                  rst_n,

    input  wire                  d2d_req0_valid,
    input  wire [95:0]           d2d_req0_flit,
    input  wire                  d2d_req1_valid,
    input  wire [95:0]           d2d_req1_flit,
    output wire [3:0]            d2d_req_credit,

    output wire [FLIT_WIDTH-1:0] lane0_flit,
    output wire [FLIT_WIDTH-1:0] lane1_flit,
    output wire [3:0]            lane0_write,
    output wire [3:0]            lane1_write,
    input  wire [3:0]            queue_credit
);

    reg  [FLIT_WIDTH-1:0] lane0_flit_q;
    reg  [FLIT_WIDTH-1:0] lane1_flit_q;
    reg  [3:0]            lane0_write_q;
    reg  [3:0]            lane1_write_q;
    reg  [3:0]            credit_q;

    // slice hash
    function [1:0] slice_of;
        input [95:0] flit;
        integer pair;
        begin
            slice_of = flit[3:2];
            for (pair = 5; pair < 17; pair = pair + 1) begin
                slice_of = slice_of ^ flit[2*pair+2 +: 2];
            end
        end
    endfunction

    // the hash is taken ahead of the port registers, so that the path from
    // them to the far queues holds only the wire and the queue's own decode
    wire [1:0] lane0_slice = slice_of(d2d_req0_flit);
    wire [1:0] lane1_slice = slice_of(d2d_req1_flit);
    wire [3:0] lane0_target;
    wire [3:0] lane1_target;

    genvar queue;
    generate
        for (queue = 0; queue < 4; queue = queue + 1) begin : g_target
            assign lane0_target[queue] = d2d_req0_valid & (lane0_slice == queue);
            assign lane1_target[queue] = d2d_req1_valid & (lane1_slice == queue);
        end
    endgenerate

    // request port registers
    always @(posedge clk) begin
        if (!rst_n) begin
            lane0_write_q <= 4'd0;
            lane1_write_q <= 4'd0;
        end else begin
            lane0_write_q <= lane0_target;
            lane1_write_q <= lane1_target;
        end
    end

    // the reserved bits above the requester tag are ignored by the directory
    // and are not carried
    always @(posedge clk) begin
        lane0_flit_q <= d2d_req0_flit[FLIT_WIDTH-1:0];
        lane1_flit_q <= d2d_req1_flit[FLIT_WIDTH-1:0];
    end

    assign lane0_write = lane0_write_q;
    assign lane1_write = lane1_write_q;
    assign lane0_flit = lane0_flit_q;
    assign lane1_flit = lane1_flit_q;

    // credit return port register
    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 4'd0;
        end else begin
            credit_q <= queue_credit;
        end
    end

    assign d2d_req_credit = credit_q;

    wire unused_reserved = ^{d2d_req0_flit[95:FLIT_WIDTH], d2d_req1_flit[95:FLIT_WIDTH]};

endmodule
