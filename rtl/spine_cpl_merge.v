module spine_cpl_merge #(
    parameter BUFFER_DEPTH = 4
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         scan_en,
    input  wire         link_start,

    input  wire [3:0]   cpl_valid,
    input  wire [255:0] cpl_flit,
    output wire [3:0]   cpl_credit,

    output wire         d2d_cpl0_valid,
    output wire [63:0]  d2d_cpl0_flit,
    input  wire         d2d_cpl0_credit,
    output wire         d2d_cpl1_valid,
    output wire [63:0]  d2d_cpl1_flit,
    input  wire         d2d_cpl1_credit
);

    // the slot and count widths cover buffer depths of 2 to 4
    localparam SLOT_WIDTH = (BUFFER_DEPTH > 2) ? 2 : 1;
    localparam COUNT_WIDTH = (BUFFER_DEPTH > 3) ? 3 : 2;
    localparam [3:0] MAX_LANE_CREDITS = 4'd15;

    reg  [1:0]   pointer_q;
    reg          started_q;
    reg  [1:0]   lane_credit_in_q;
    reg  [3:0]   lane0_credit_q;
    reg  [3:0]   lane1_credit_q;
    reg          lane0_valid_q;
    reg          lane1_valid_q;
    reg  [63:0]  lane0_flit_q;
    reg  [63:0]  lane1_flit_q;

    wire [3:0]   head_valid;
    wire [3:0]   has_two;
    wire [255:0] head_flit;
    wire [255:0] next_flit;

    // round-robin picks
    reg          first_found;
    reg  [1:0]   first_slice;
    reg          other_found;
    reg  [1:0]   other_slice;
    reg  [1:0]   candidate;
    integer      offset;

    always @* begin
        first_found = 1'b0;
        first_slice = 2'd0;
        other_found = 1'b0;
        other_slice = 2'd0;
        candidate = 2'd0;
        for (offset = 0; offset < 4; offset = offset + 1) begin
            candidate = pointer_q + offset[1:0];
            if (head_valid[candidate] && first_found && !other_found) begin
                other_found = 1'b1;
                other_slice = candidate;
            end
            if (head_valid[candidate] && !first_found) begin
                first_found = 1'b1;
                first_slice = candidate;
            end
        end
    end

    // a second completion comes from the next slice in turn, or else from
    // the first slice's own second entry, so that no lane slot is lost while
    // two completions wait
    wire         second_found = other_found | has_two[first_slice];
    wire [1:0]   second_slice = other_found ? other_slice : first_slice;

    // lane assignment. The first pick takes lane 0 when it has a credit, and a
    // pair from one slice is its head and next entry, so the older is on lane 0.
    wire         lane0_ready = lane0_credit_q != 4'd0;
    wire         lane1_ready = lane1_credit_q != 4'd0;
    wire         first_sent = first_found & (lane0_ready | lane1_ready);
    wire         second_sent = second_found & lane0_ready & lane1_ready;
    wire         send0 = first_found & lane0_ready;
    wire         send1 = lane0_ready ? second_sent : first_sent;

    wire [63:0]  first_flit = head_flit[first_slice*64 +: 64];
    wire [63:0]  second_flit = other_found ? head_flit[other_slice*64 +: 64] : next_flit[first_slice*64 +: 64];
    wire [63:0]  flit1 = lane0_ready ? second_flit : first_flit;

    // slice buffers, each granting its depth in credits
    wire start_grant = link_start & ~started_q;

    function [SLOT_WIDTH-1:0] next_slot;
        input [SLOT_WIDTH-1:0] current;
        input [1:0]            step;
        reg   [2:0]            sum;
        begin
            sum = {{(3-SLOT_WIDTH){1'b0}}, current} + {1'b0, step};
            if (sum >= BUFFER_DEPTH[2:0]) begin
                sum = sum - BUFFER_DEPTH[2:0];
            end
            next_slot = sum[SLOT_WIDTH-1:0];
        end
    endfunction

    genvar slice;
    genvar slot;
    generate
        for (slice = 0; slice < 4; slice = slice + 1) begin : g_buffer
            reg  [SLOT_WIDTH-1:0]  write_slot_q;
            reg  [SLOT_WIDTH-1:0]  read_slot_q;
            reg  [COUNT_WIDTH-1:0] count_q;
            reg  [COUNT_WIDTH-1:0] owed_q;
            reg                    credit_q;

            wire                   first_pop = first_sent & (first_slice == slice);
            wire                   second_pop = second_sent & (second_slice == slice);
            wire [1:0]             pop_count = {1'b0, first_pop} + {1'b0, second_pop};
            wire                   write = cpl_valid[slice] & (count_q != BUFFER_DEPTH[COUNT_WIDTH-1:0]);
            wire                   emit = owed_q != {COUNT_WIDTH{1'b0}};
            wire [SLOT_WIDTH-1:0]  following_slot = next_slot(read_slot_q, 2'd1);
            wire [64*BUFFER_DEPTH-1:0] entry_data;

            always @(posedge clk) begin
                if (!rst_n) begin
                    write_slot_q <= {SLOT_WIDTH{1'b0}};
                    read_slot_q <= {SLOT_WIDTH{1'b0}};
                    count_q <= {COUNT_WIDTH{1'b0}};
                    owed_q <= {COUNT_WIDTH{1'b0}};
                    credit_q <= 1'b0;
                end else begin
                    write_slot_q <= next_slot(write_slot_q, {1'b0, write});
                    read_slot_q <= next_slot(read_slot_q, pop_count);
                    count_q <= count_q + {{(COUNT_WIDTH-1){1'b0}}, write} - {{(COUNT_WIDTH-2){1'b0}}, pop_count};
                    owed_q <= owed_q + (start_grant ? BUFFER_DEPTH[COUNT_WIDTH-1:0] : {COUNT_WIDTH{1'b0}}) + {{(COUNT_WIDTH-2){1'b0}}, pop_count} - {{(COUNT_WIDTH-1){1'b0}}, emit};
                    credit_q <= emit;
                end
            end

            for (slot = 0; slot < BUFFER_DEPTH; slot = slot + 1) begin : g_slot
                wire        entry_clk;
                reg  [63:0] data_q;

                dir_clock_gate u_gate (
                    .clk(clk),
                    .enable(write & (write_slot_q == slot)),
                    .test_enable(scan_en),
                    .gated_clk(entry_clk)
                );

                always @(posedge entry_clk) begin
                    data_q <= cpl_flit[slice*64 +: 64];
                end

                assign entry_data[slot*64 +: 64] = data_q;
            end

            assign head_valid[slice] = count_q != {COUNT_WIDTH{1'b0}};
            assign has_two[slice] = count_q > {{(COUNT_WIDTH-1){1'b0}}, 1'b1};
            assign head_flit[slice*64 +: 64] = entry_data[read_slot_q*64 +: 64];
            assign next_flit[slice*64 +: 64] = entry_data[following_slot*64 +: 64];
            assign cpl_credit[slice] = credit_q;
        end
    endgenerate

    // turn pointer and lane credits
    always @(posedge clk) begin
        if (!rst_n) begin
            pointer_q <= 2'd0;
            started_q <= 1'b0;
            lane_credit_in_q <= 2'd0;
            lane0_credit_q <= 4'd0;
            lane1_credit_q <= 4'd0;
            lane0_valid_q <= 1'b0;
            lane1_valid_q <= 1'b0;
        end else begin
            if (second_sent && other_found) begin
                pointer_q <= other_slice + 2'd1;
            end else if (first_sent) begin
                pointer_q <= first_slice + 2'd1;
            end
            started_q <= started_q | link_start;
            lane_credit_in_q <= {d2d_cpl1_credit, d2d_cpl0_credit};
            if (lane0_credit_q != MAX_LANE_CREDITS || send0) begin
                lane0_credit_q <= lane0_credit_q + {3'd0, lane_credit_in_q[0]} - {3'd0, send0};
            end
            if (lane1_credit_q != MAX_LANE_CREDITS || send1) begin
                lane1_credit_q <= lane1_credit_q + {3'd0, lane_credit_in_q[1]} - {3'd0, send1};
            end
            lane0_valid_q <= send0;
            lane1_valid_q <= send1;
        end
    end

    // lane flit registers
    wire lane0_clk;
    wire lane1_clk;

    dir_clock_gate u_lane0_gate (
        .clk(clk),
        .enable(send0),
        .test_enable(scan_en),
        .gated_clk(lane0_clk)
    );

    dir_clock_gate u_lane1_gate (
        .clk(clk),
        .enable(send1),
        .test_enable(scan_en),
        .gated_clk(lane1_clk)
    );

    always @(posedge lane0_clk) begin
        lane0_flit_q <= first_flit;
    end

    always @(posedge lane1_clk) begin
        lane1_flit_q <= flit1;
    end

    assign d2d_cpl0_valid = lane0_valid_q;
    assign d2d_cpl0_flit = lane0_flit_q;
    assign d2d_cpl1_valid = lane1_valid_q;
    assign d2d_cpl1_flit = lane1_flit_q;

endmodule
