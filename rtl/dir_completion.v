module dir_completion #(
    parameter ACK_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  slice,

    input  wire        ack_push_valid,
    input  wire [6:0]  ack_push_index,
    input  wire        lookup_push_valid,
    input  wire [6:0]  lookup_push_index,
    input  wire [6:0]  lookup_entry,

    output wire [6:0]  head_index,
    output wire        select,
    input  wire [1:0]  response,
    input  wire [31:0] key,
    input  wire [7:0]  requester,
    input  wire [9:0]  tag,
    input  wire        gen,

    input  wire        cpl_credit,
    output reg         cpl_valid,
    output reg  [63:0] cpl_flit
);

    localparam N = ACK_ENTRIES;

    // credit port register and counter
    reg       credit_q;
    reg [3:0] credits;

    // ready queue, a head register in front of a ring of entry numbers; a lookup's push comes a
    // cycle late, so it ranks with the previous cycle's ack push by entry number
    reg        head_valid;
    reg        head_fresh;
    reg [6:0]  head_entry;
    wire [6:0] ring [0:N-1];
    reg [6:0]  read_ptr;
    reg [6:0]  write_ptr;
    reg        lookup_lower;

    // the ring never fills, because the head holds one of at most ACK_ENTRIES entries
    wire ring_empty = (read_ptr == write_ptr);
    wire swap = head_valid && head_fresh && lookup_push_valid && lookup_lower;
    wire lookup_first = swap || !head_valid;
    assign head_index = lookup_first ? lookup_push_index : head_entry;
    // a credit pulse is spent in the cycle after it arrives, to keep the credit loop at four cycles
    assign select = (head_valid || lookup_push_valid) && ((credits != 4'd0) || credit_q);

    function [6:0] wrap;
        input [6:0] pointer;
        begin
            if (pointer == N[6:0] - 7'd1)
                wrap = 7'd0;
            else
                wrap = pointer + 7'd1;
        end
    endfunction

    reg [6:0] ring_head;
    integer h;
    always @(*) begin
        ring_head = 7'd0;
        for (h = 0; h < N; h = h + 1)
            if (read_ptr == h[6:0])
                ring_head = ring_head | ring[h];
    end

    // the order of this cycle: the earlier of head and lookup push, the ring, the rest, the ack push
    reg        next_valid;
    reg        next_fresh;
    reg [6:0]  next_entry;
    reg        take_ring;
    reg        write0;
    reg [6:0]  data0;
    reg        write1;
    reg [6:0]  data1;

    always @(*) begin
        next_valid = head_valid;
        next_fresh = 1'b0;
        next_entry = head_entry;
        take_ring = 1'b0;
        write0 = 1'b0;
        data0 = lookup_push_index;
        write1 = 1'b0;
        data1 = ack_push_index;
        if (swap) begin
            if (select) begin
                write0 = ack_push_valid;
                data0 = ack_push_index;
            end else begin
                next_entry = lookup_push_index;
                write0 = 1'b1;
                data0 = head_entry;
                write1 = ack_push_valid;
            end
        end else if (head_valid) begin
            if (select && !ring_empty) begin
                next_entry = ring_head;
                take_ring = 1'b1;
                write0 = lookup_push_valid;
                data0 = lookup_push_index;
                write1 = ack_push_valid;
            end else if (select && lookup_push_valid) begin
                next_entry = lookup_push_index;
                write0 = ack_push_valid;
                data0 = ack_push_index;
            end else if (select) begin
                next_valid = ack_push_valid;
                next_fresh = 1'b1;
                next_entry = ack_push_index;
            end else begin
                write0 = lookup_push_valid;
                data0 = lookup_push_index;
                write1 = ack_push_valid;
            end
        end else if (lookup_push_valid && !select) begin
            next_valid = 1'b1;
            next_entry = lookup_push_index;
            write0 = ack_push_valid;
            data0 = ack_push_index;
        end else begin
            next_valid = ack_push_valid;
            next_fresh = 1'b1;
            next_entry = ack_push_index;
        end
    end

    // a second write without a first one is shifted down
    wire       ring_write0 = write0 | write1;
    wire [6:0] ring_data0 = write0 ? data0 : data1;
    wire       ring_write1 = write0 & write1;
    wire [6:0] ring_data1 = data1;
    wire [6:0] write_next = wrap(write_ptr);

    genvar k;
    generate
        for (k = 0; k < N; k = k + 1) begin : g_ring
            wire take0 = ring_write0 && (write_ptr == k[6:0]);
            wire take1 = ring_write1 && (write_next == k[6:0]);
            wire ring_clk;
            reg [6:0] data;

            dir_clock_gate u_ring_gate (
                .clk(clk),
                .enable(take0 | take1),
                .test_enable(scan_en),
                .gated_clk(ring_clk)
            );

            always @(posedge ring_clk) begin
                data <= take0 ? ring_data0 : ring_data1;
            end

            assign ring[k] = data;
        end
    endgenerate

    always @(posedge clk) begin
        if (!rst_n) begin
            head_valid <= 1'b0;
            head_fresh <= 1'b0;
            read_ptr <= 7'd0;
            write_ptr <= 7'd0;
        end else begin
            head_valid <= next_valid;
            head_fresh <= next_fresh && ack_push_valid;
            if (take_ring)
                read_ptr <= wrap(read_ptr);
            if (ring_write1)
                write_ptr <= wrap(write_next);
            else if (ring_write0)
                write_ptr <= write_next;
        end
    end

    wire head_clk;

    dir_clock_gate u_head_gate (
        .clk(clk),
        .enable(next_valid),
        .test_enable(scan_en),
        .gated_clk(head_clk)
    );

    always @(posedge head_clk) begin
        head_entry <= next_entry;
    end

    // a fresh head came from the last ack push, so the order against the lookup push is known early
    always @(posedge clk) begin
        lookup_lower <= (lookup_entry < ack_push_index);
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            credit_q <= 1'b0;
            credits <= 4'd0;
        end else begin
            credit_q <= cpl_credit;
            credits <= credits + {3'd0, credit_q} - {3'd0, select};
        end
    end

    // line bits [1:0] follow from the tag and the slice number
    reg [1:0] fold;
    integer f;
    always @(*) begin
        fold = slice;
        for (f = 0; f < 12; f = f + 1)
            fold = fold ^ key[8 + 2*f +: 2];
    end

    wire [63:0] flit = {slice, gen, head_index, tag, requester, key, fold, response};

    // select, cross, port
    reg        stage_valid;
    reg [63:0] stage_flit;
    wire       stage_clk;
    wire       port_clk;

    dir_clock_gate u_stage_gate (
        .clk(clk),
        .enable(select),
        .test_enable(scan_en),
        .gated_clk(stage_clk)
    );

    dir_clock_gate u_port_gate (
        .clk(clk),
        .enable(stage_valid),
        .test_enable(scan_en),
        .gated_clk(port_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
            cpl_valid <= 1'b0;
        end else begin
            stage_valid <= select;
            cpl_valid <= stage_valid;
        end
    end

    always @(posedge stage_clk) begin
        stage_flit <= flit;
    end

    always @(posedge port_clk) begin
        cpl_flit <= stage_flit;
    end

endmodule
