module spine_credit_queue #(
    parameter FLIT_WIDTH = 54
) (
    input  wire                  clk,
    input  wire                  rst_n,
    input  wire                  scan_en,
    input  wire                  link_start,
    input  wire                  cfg_enable,

    input  wire                  lane0_write,
    input  wire                  lane1_write,
    input  wire [FLIT_WIDTH-1:0] lane0_flit,
    input  wire [FLIT_WIDTH-1:0] lane1_flit,
    output wire                  lane0_drop,
    output wire                  lane1_drop,
    output wire                  credit_pulse,

    output wire                  req_valid,
    output wire [FLIT_WIDTH-1:0] req_flit,
    input  wire                  req_credit
);

    localparam DEPTH = 8;
    localparam [3:0] INITIAL_CREDITS = 4'd8;

    reg  [2:0] write_pointer_q;
    reg  [2:0] read_pointer_q;
    reg  [3:0] occupancy_q;
    reg  [3:0] granted_q;
    reg  [3:0] owed_q;
    reg  [2:0] slice_credit_q;
    reg        started_q;
    reg        credit_pulse_q;
    reg        credit_at_router_q;
    reg        lane0_drop_q;
    reg        lane1_drop_q;
    reg        req_valid_q;
    reg  [FLIT_WIDTH-1:0] req_flit_q;

    // acceptance against the credits granted to the adapter. The pulse takes
    // two registers to the pin and a flit one register back, so a credit
    // counts from the third cycle after it is emitted, when a flit sent with
    // the pulse at the pin arrives.
    wire       has_grant = granted_q != 4'd0;
    wire       has_second_grant = granted_q > 4'd1;
    wire       accept0 = lane0_write & has_grant;
    wire       accept1 = lane1_write & (accept0 ? has_second_grant : has_grant);
    wire [2:0] second_pointer = write_pointer_q + {2'd0, accept0};

    // read towards the slice
    wire       pop = (occupancy_q != 4'd0) & (slice_credit_q != 3'd0);

    // credit return to the adapter
    wire       start_grant = link_start & ~started_q;
    wire       emit = (owed_q != 4'd0) & cfg_enable;

    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer_q <= 3'd0;
            read_pointer_q <= 3'd0;
            occupancy_q <= 4'd0;
            granted_q <= 4'd0;
            owed_q <= 4'd0;
            slice_credit_q <= 3'd0;
            started_q <= 1'b0;
            credit_pulse_q <= 1'b0;
            credit_at_router_q <= 1'b0;
            lane0_drop_q <= 1'b0;
            lane1_drop_q <= 1'b0;
            req_valid_q <= 1'b0;
        end else begin
            write_pointer_q <= second_pointer + {2'd0, accept1};
            read_pointer_q <= read_pointer_q + {2'd0, pop};
            occupancy_q <= occupancy_q + {3'd0, accept0} + {3'd0, accept1} - {3'd0, pop};
            granted_q <= granted_q + {3'd0, credit_at_router_q} - {3'd0, accept0} - {3'd0, accept1};
            owed_q <= owed_q + (start_grant ? INITIAL_CREDITS : 4'd0) + {3'd0, pop} - {3'd0, emit};
            slice_credit_q <= slice_credit_q + {2'd0, req_credit} - {2'd0, pop};
            started_q <= started_q | link_start;
            credit_pulse_q <= emit;
            credit_at_router_q <= credit_pulse_q;
            lane0_drop_q <= lane0_write & ~accept0;
            lane1_drop_q <= lane1_write & ~accept1;
            req_valid_q <= pop;
        end
    end

    // entries
    wire [DEPTH*FLIT_WIDTH-1:0] entry_data;

    genvar index;
    generate
        for (index = 0; index < DEPTH; index = index + 1) begin : g_entry
            wire                  write0 = accept0 & (write_pointer_q == index);
            wire                  write1 = accept1 & (second_pointer == index);
            wire                  entry_clk;
            reg  [FLIT_WIDTH-1:0] data_q;

            dir_clock_gate u_gate (
                .clk(clk),
                .enable(write0 | write1),
                .test_enable(scan_en),
                .gated_clk(entry_clk)
            );

            always @(posedge entry_clk) begin
                data_q <= write0 ? lane0_flit : lane1_flit;
            end

            assign entry_data[index*FLIT_WIDTH +: FLIT_WIDTH] = data_q;
        end
    endgenerate

    // slice request register
    wire request_clk;

    dir_clock_gate u_request_gate (
        .clk(clk),
        .enable(pop),
        .test_enable(scan_en),
        .gated_clk(request_clk)
    );

    always @(posedge request_clk) begin
        req_flit_q <= entry_data[read_pointer_q*FLIT_WIDTH +: FLIT_WIDTH];
    end

    assign req_valid = req_valid_q;
    assign req_flit = req_flit_q;
    assign credit_pulse = credit_pulse_q;
    assign lane0_drop = lane0_drop_q;
    assign lane1_drop = lane1_drop_q;

endmodule
