module dir_ack_table #(
    parameter ACK_ENTRIES = 96
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        head_valid,
    input  wire [31:0] head_key,
    input  wire [1:0]  head_opcode,
    input  wire [7:0]  head_requester,
    input  wire [9:0]  head_tag,
    input  wire        new_hold,
    input  wire        new_lookup,
    input  wire        replay_take,
    output wire        match_any,
    output wire        room_new,
    output wire        room_replay,
    output wire [6:0]  alloc_index,
    output wire        alloc_gen,

    output reg         replay_valid,
    output reg  [6:0]  replay_index,
    output reg         replay_gen,
    output reg  [31:0] replay_key,
    output reg  [1:0]  replay_opcode,
    output reg  [7:0]  replay_requester,

    input  wire [7:0]  pin_set,
    input  wire [6:0]  pin_entry,
    output wire [7:0]  pin_ways,
    output wire        release_any,

    input  wire        lookup_done,
    input  wire        lookup_valid,
    input  wire [6:0]  lookup_entry,
    input  wire [2:0]  lookup_next,
    input  wire        lookup_way_valid,
    input  wire [2:0]  lookup_way,
    input  wire [1:0]  lookup_response,
    input  wire        victim_valid,
    input  wire [31:0] victim_key,
    input  wire [2:0]  victim_way,
    input  wire        victim_tail,
    output wire [6:0]  victim_index,
    output wire        victim_gen,
    input  wire        convert_valid,
    input  wire [6:0]  convert_entry,

    input  wire        count_valid,
    input  wire [6:0]  count_entry,
    input  wire [6:0]  count_value,

    input  wire        ack_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [23:0] ack_msg,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         err_ack_drop,

    output wire        ack_push_valid,
    output wire [6:0]  ack_push_index,
    output reg         lookup_push_valid,
    output reg  [6:0]  lookup_push_index,
    input  wire [6:0]  cpl_index,
    input  wire        cpl_select,
    output wire [1:0]  cpl_response,
    output wire [31:0] cpl_key,
    output wire [7:0]  cpl_requester,
    output wire [9:0]  cpl_tag,
    output wire        cpl_gen
);

    localparam N = ACK_ENTRIES;

    localparam [2:0] FREE   = 3'd0;
    localparam [2:0] HELD   = 3'd1;
    localparam [2:0] READY  = 3'd2;
    localparam [2:0] LOOKUP = 3'd3;
    localparam [2:0] WAIT   = 3'd4;
    localparam [2:0] ACKS   = 3'd5;
    localparam [2:0] CPL    = 3'd6;
    localparam [2:0] GRANT  = 3'd7;

    function [N-1:0] lowest;
        input [N-1:0] vector;
        reg   [N-1:0] prefix;
        integer step;
        begin
            prefix = vector;
            for (step = 1; step < N; step = step * 2)
                prefix = prefix | (prefix << step);
            lowest = vector & ~(prefix << 1);
        end
    endfunction

    function [N-1:0] highest;
        input [N-1:0] vector;
        reg   [N-1:0] prefix;
        integer step;
        begin
            prefix = vector;
            for (step = 1; step < N; step = step * 2)
                prefix = prefix | (prefix >> step);
            highest = vector & ~(prefix >> 1);
        end
    endfunction

    function [6:0] encode;
        input [N-1:0] onehot;
        integer i;
        begin
            encode = 7'd0;
            for (i = 0; i < N; i = i + 1)
                if (onehot[i])
                    encode = encode | i[6:0];
        end
    endfunction

    // ack port register
    reg        ack_valid_q;
    reg [16:0] ack_msg_q;
    wire       ack_clk;

    dir_clock_gate u_ack_gate (
        .clk(clk),
        .enable(ack_valid),
        .test_enable(scan_en),
        .gated_clk(ack_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            ack_valid_q <= 1'b0;
        else
            ack_valid_q <= ack_valid;
    end

    // the entry number is registered four times over to split its fanout across the table
    reg [27:0] ack_entry_copies;

    always @(posedge ack_clk) begin
        ack_msg_q <= ack_msg[16:0];
        ack_entry_copies <= {4{ack_msg[6:0]}};
    end

    wire [6:0] ack_entry = ack_msg_q[6:0];
    wire       ack_gen   = ack_msg_q[7];
    wire       ack_grant = ack_msg_q[8];
    wire [7:0] ack_set   = ack_msg_q[16:9];

    // the victim entry and the conversion are written a cycle after the lookup decides them, so that
    // the late decision reaches only these registers; in that cycle the pending victim entry acts as
    // the tail of its line for the match
    reg        victim_pending;
    reg        convert_pending;
    reg        victim_conflict;
    reg        lookup_done_q;
    reg [31:0] victim_key_q;
    reg [2:0]  victim_way_q;
    reg [6:0]  convert_entry_q;
    wire       victim_clk;

    dir_clock_gate u_victim_gate (
        .clk(clk),
        .enable(lookup_valid),
        .test_enable(scan_en),
        .gated_clk(victim_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            victim_pending <= 1'b0;
            convert_pending <= 1'b0;
            lookup_done_q <= 1'b0;
        end else begin
            victim_pending <= victim_valid;
            convert_pending <= convert_valid;
            lookup_done_q <= lookup_done;
        end
    end

    always @(posedge victim_clk) begin
        victim_key_q <= victim_key;
        victim_way_q <= victim_way;
        victim_conflict <= !victim_tail;
        convert_entry_q <= convert_entry;
    end

    wire victim_match = victim_pending && !victim_conflict && (victim_key_q == head_key);

    // per-entry state, gathered for the shared logic
    wire [N*32-1:0] key_all;
    wire [N*2-1:0]  opcode_all;
    wire [N*8-1:0]  requester_all;
    wire [N*10-1:0] tag_all;
    wire [N-1:0]    gen_all;
    wire [N*3-1:0]  way_all;
    wire [N-1:0]    way_valid_all;
    wire [N*2-1:0]  response_all;
    wire [N-1:0]    free_vec;
    wire [N-1:0]    ready_vec;
    wire [N-1:0]    match_vec;
    wire [N-1:0]    ack_accept_vec;
    wire [N-1:0]    ack_release_vec;
    wire [N-1:0]    cpl_release_vec;
    wire [N-1:0]    ack_done_vec;
    wire [N*8-1:0]  pin_all;
    wire [N-1:0]    waiter_vec;
    wire [N-1:0]    wait_behind_vec;
    wire [N-1:0]    set_waiter_vec;
    wire [N-1:0]    set_tail_vec;
    wire [N-1:0]    query_vec;

    // allocation candidates: lowest free entry for a new request, highest for a victim
    wire [N-1:0] first_free = lowest(free_vec);
    wire [N-1:0] last_free = highest(free_vec);
    assign alloc_index = encode(first_free);
    assign victim_index = encode(last_free);
    assign alloc_gen = |(first_free & gen_all);
    assign victim_gen = |(last_free & gen_all);

    assign match_any = (|match_vec) | victim_match;
    wire [6:0] match_index = victim_match ? victim_index : encode(match_vec);

    // releases of this cycle: from the ack port and from the completion select
    wire ack_release = |ack_release_vec;
    wire cpl_release = |cpl_release_vec;
    assign release_any = ack_release | cpl_release;

    reg [N-1:0] ack_decode;
    reg [N-1:0] cpl_decode;
    integer d;
    always @(*) begin
        for (d = 0; d < N; d = d + 1) begin
            ack_decode[d] = ack_valid_q && (ack_entry_copies[7*(d%4) +: 7] == d[6:0]);
            cpl_decode[d] = (cpl_index == d[6:0]);
        end
    end

    // fields of the entry that the completion formatter points at
    reg [1:0]  cpl_response_mux;
    reg [31:0] cpl_key_mux;
    reg [7:0]  cpl_requester_mux;
    reg [9:0]  cpl_tag_mux;
    reg        cpl_gen_mux;
    reg [2:0]  cpl_way_mux;
    reg        cpl_way_valid_mux;
    reg [2:0]  ack_way_mux;
    reg        ack_way_valid_mux;
    integer m;
    always @(*) begin
        cpl_response_mux = 2'd0;
        cpl_key_mux = 32'd0;
        cpl_requester_mux = 8'd0;
        cpl_tag_mux = 10'd0;
        cpl_gen_mux = 1'b0;
        cpl_way_mux = 3'd0;
        cpl_way_valid_mux = 1'b0;
        ack_way_mux = 3'd0;
        ack_way_valid_mux = 1'b0;
        for (m = 0; m < N; m = m + 1) begin
            if (cpl_decode[m]) begin
                cpl_response_mux = cpl_response_mux | response_all[m*2 +: 2];
                cpl_key_mux = cpl_key_mux | key_all[m*32 +: 32];
                cpl_requester_mux = cpl_requester_mux | requester_all[m*8 +: 8];
                cpl_tag_mux = cpl_tag_mux | tag_all[m*10 +: 10];
                cpl_gen_mux = cpl_gen_mux | gen_all[m];
                cpl_way_mux = cpl_way_mux | way_all[m*3 +: 3];
                cpl_way_valid_mux = cpl_way_valid_mux | way_valid_all[m];
            end
            if (ack_decode[m]) begin
                ack_way_mux = ack_way_mux | way_all[m*3 +: 3];
                ack_way_valid_mux = ack_way_valid_mux | way_valid_all[m];
            end
        end
    end

    assign cpl_response = cpl_response_mux;
    assign cpl_key = cpl_key_mux;
    assign cpl_requester = cpl_requester_mux;
    assign cpl_tag = cpl_tag_mux;
    assign cpl_gen = cpl_gen_mux;

    // wait order. The set's youngest waiter is found at the query, a cycle ahead of the lookup's
    // outcome, which no other lookup's outcome can come between.
    reg [N-1:0] wait_link;
    reg         query_waiter;
    wire        query_is_waiter = |(waiter_vec & query_vec);
    // a new lookup of a set with a waiter, or a waiter with an older one ahead, finds every way pinned
    wire        query_held_back = query_is_waiter ? |(wait_behind_vec & query_vec) : |set_waiter_vec;
    wire        lookup_waits = (lookup_next == WAIT) || (lookup_next == READY);
    wire        wait_begins = lookup_valid && lookup_waits && !query_waiter;
    wire        wait_ends = lookup_valid && !lookup_waits;
    wire        wait_link_valid = |wait_link;
    wire [6:0]  wait_link_index = encode(wait_link);

    always @(posedge clk) begin
        if (!rst_n) begin
            wait_link <= {N{1'b0}};
            query_waiter <= 1'b0;
        end else begin
            wait_link <= set_tail_vec;
            query_waiter <= query_is_waiter;
        end
    end

    // entries
    genvar e;
    generate
        for (e = 0; e < N; e = e + 1) begin : g_entry
            reg [2:0]  state;
            reg        gen;
            reg        tail;
            reg [6:0]  pred;
            reg [6:0]  count;
            reg [2:0]  way;
            reg        way_valid;
            reg        victim;
            reg [1:0]  response;
            reg [31:0] key;
            reg [1:0]  opcode;
            reg [7:0]  requester;
            reg [9:0]  tag;
            reg        waiter;
            reg        wait_tail;
            reg        wait_behind;

            wire is_free = (state == FREE);
            wire is_held = (state == HELD);

            wire take_new = first_free[e] & (new_hold | new_lookup);
            wire take_victim = last_free[e] & victim_pending;
            wire write_data = (first_free[e] & head_valid) | take_victim;

            // acknowledgment checks
            wire ack_match = ack_decode[e] && (gen == ack_gen) && (key[7:0] == ack_set);
            wire ack_inv_ok = ack_match && !ack_grant && (state == ACKS) && (count != 7'd0);
            wire ack_grant_ok = ack_match && ack_grant && (state == GRANT);
            wire ack_last = ack_inv_ok && (count == 7'd1);
            wire release_by_ack = ack_grant_ok | (ack_last & victim);
            wire release_by_cpl = cpl_select & cpl_decode[e] & (response == 2'd0);

            // a tail that leaves in this cycle holds nothing
            assign match_vec[e] = tail && !is_free && (key == head_key) && !release_by_ack && !release_by_cpl;

            wire tail_clear = match_vec[e] & head_valid & room_new;
            wire wake_by_ack = is_held && ack_release && (pred == ack_entry_copies[7*(e%4) +: 7]);
            wire wake_by_cpl = is_held && cpl_release && (pred == cpl_index);
            wire wake_any = (state == WAIT) && release_any;
            wire replay_now = replay_take && replay_valid && (replay_index == e[6:0]);
            wire lookup_now = lookup_valid && (lookup_entry == e[6:0]);
            wire convert_now = convert_pending && (convert_entry_q == e[6:0]);
            wire count_now = count_valid && (count_entry == e[6:0]);
            wire cpl_now = cpl_select && cpl_decode[e];

            // the gates open on early supersets of the events, so that the late match and victim
            // decisions reach only register inputs
            wire touch = !rst_n
                       | (first_free[e] & head_valid)
                       | take_victim
                       | (tail & !is_free & head_valid)
                       | (is_held & ack_valid_q & (pred == ack_entry_copies[7*(e%4) +: 7]))
                       | (is_held & cpl_select & (pred == cpl_index))
                       | ((state == WAIT) & (ack_valid_q | cpl_select))
                       | (replay_valid & (replay_index == e[6:0]))
                       | (lookup_valid & (lookup_entry == e[6:0]))
                       | convert_now
                       | count_now
                       | ack_decode[e]
                       | cpl_now
                       | (wait_link[e] & lookup_valid)
                       | (wait_behind & lookup_valid);
            wire control_clk;
            wire data_clk;

            dir_clock_gate u_control_gate (
                .clk(clk),
                .enable(touch),
                .test_enable(scan_en),
                .gated_clk(control_clk)
            );

            dir_clock_gate u_data_gate (
                .clk(clk),
                .enable(write_data),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge data_clk) begin
                if (take_victim)
                    key <= victim_key_q;
                else
                    key <= head_key;
                opcode <= head_opcode;
                requester <= head_requester;
                tag <= head_tag;
            end

            always @(posedge control_clk) begin
                if (!rst_n)
                    state <= FREE;
                else if (take_new)
                    state <= new_hold ? HELD : LOOKUP;
                else if (take_victim)
                    state <= ACKS;
                else if (convert_now)
                    state <= HELD;
                else if (lookup_now)
                    state <= lookup_next;
                else if (replay_now)
                    state <= LOOKUP;
                else if (wake_by_ack | wake_by_cpl | wake_any)
                    state <= READY;
                else if (release_by_ack | release_by_cpl)
                    state <= FREE;
                else if (ack_last)
                    state <= CPL;
                else if (cpl_now)
                    state <= GRANT;
            end

            // a waiter stays one from its first outcome that waits until an outcome that does not, and
            // the predecessor named by pred while it waits is the set's waiter ahead of it
            always @(posedge control_clk) begin
                if (!rst_n) begin
                    waiter <= 1'b0;
                    wait_tail <= 1'b0;
                    wait_behind <= 1'b0;
                end else if (lookup_now) begin
                    waiter <= lookup_waits;
                    if (!lookup_waits) begin
                        wait_tail <= 1'b0;
                        wait_behind <= 1'b0;
                    end else if (!waiter) begin
                        wait_tail <= 1'b1;
                        wait_behind <= wait_link_valid;
                    end
                end else begin
                    if (wait_link[e] && wait_begins)
                        wait_tail <= 1'b0;
                    if (wait_behind && wait_ends && (pred == lookup_entry))
                        wait_behind <= 1'b0;
                end
            end

            // the generation changes when the entry is freed
            always @(posedge control_clk) begin
                if (!rst_n)
                    gen <= 1'b0;
                else if (release_by_ack | release_by_cpl)
                    gen <= ~gen;
            end

            always @(posedge control_clk) begin
                if (take_victim) begin
                    tail <= !victim_conflict && !(victim_match && head_valid && room_new);
                    victim <= 1'b1;
                    way <= victim_way_q;
                    way_valid <= 1'b1;
                end else if (take_new) begin
                    tail <= 1'b1;
                    victim <= 1'b0;
                    way_valid <= 1'b0;
                end else if (tail_clear) begin
                    tail <= 1'b0;
                end

                if (take_new)
                    pred <= match_index;
                else if (convert_now)
                    pred <= victim_index;
                else if (lookup_now && !waiter)
                    pred <= wait_link_index;

                // the count is cleared on entering the lookup's outcome, ahead of its load in cycle 6
                if (take_victim | lookup_now)
                    count <= 7'd0;
                else if (count_now)
                    count <= count_value;
                else if (ack_inv_ok)
                    count <= count - 7'd1;

                if (lookup_now) begin
                    way <= lookup_way;
                    way_valid <= lookup_way_valid;
                    response <= lookup_response;
                end else if (wake_by_ack) begin
                    way <= ack_way_mux;
                    way_valid <= ack_way_valid_mux;
                end else if (wake_by_cpl) begin
                    way <= cpl_way_mux;
                    way_valid <= cpl_way_valid_mux;
                end
            end

            assign key_all[e*32 +: 32] = key;
            assign opcode_all[e*2 +: 2] = opcode;
            assign requester_all[e*8 +: 8] = requester;
            assign tag_all[e*10 +: 10] = tag;
            assign gen_all[e] = gen;
            assign way_all[e*3 +: 3] = way;
            assign way_valid_all[e] = way_valid;
            assign response_all[e*2 +: 2] = response;
            assign free_vec[e] = is_free;
            assign ready_vec[e] = (state == READY);
            assign ack_accept_vec[e] = ack_inv_ok | ack_grant_ok;
            assign ack_release_vec[e] = release_by_ack;
            assign cpl_release_vec[e] = release_by_cpl;
            assign ack_done_vec[e] = ack_last & ~victim;

            // waiters of the queried set other than the querying entry, and the querying entry itself
            wire in_query_set = !is_free && (key[7:0] == pin_set) && (pin_entry != e[6:0]);
            assign waiter_vec[e] = waiter;
            assign wait_behind_vec[e] = wait_behind;
            assign set_waiter_vec[e] = waiter && in_query_set;
            assign set_tail_vec[e] = waiter && wait_tail && in_query_set;
            assign query_vec[e] = (pin_entry == e[6:0]);

            // ways pinned in the queried set as they stand at the next cycle, leaving out the querying entry
            // an entry freed now stops pinning unless a successor inherits its way
            wire pins = !is_free && way_valid && (key[7:0] == pin_set) && (pin_entry != e[6:0])
                      && !(tail && (release_by_ack || release_by_cpl));
            assign pin_all[e*8 +: 8] = pins ? (8'd1 << way) : 8'd0;
        end
    endgenerate

    reg [7:0] pin_or;
    integer p;
    always @(*) begin
        pin_or = 8'd0;
        for (p = 0; p < N; p = p + 1)
            pin_or = pin_or | pin_all[p*8 +: 8];
    end
    assign pin_ways = pin_or | {8{query_held_back}};

    // completion queue pushes; a lookup's push is registered and is ordered at the queue as if made
    // in its own cycle
    assign ack_push_valid = |ack_done_vec;
    assign ack_push_index = ack_entry;

    wire lookup_ready = lookup_valid && (lookup_next == CPL);
    wire lookup_push_clk;

    dir_clock_gate u_lookup_push_gate (
        .clk(clk),
        .enable(lookup_valid),
        .test_enable(scan_en),
        .gated_clk(lookup_push_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            lookup_push_valid <= 1'b0;
        else
            lookup_push_valid <= lookup_ready;
    end

    always @(posedge lookup_push_clk) begin
        lookup_push_index <= lookup_entry;
    end

    // entries free less reservations
    // the late terms of the sum select among precomputed results
    reg [7:0] available;
    wire [7:0] available_base = available + {7'd0, lookup_done_q} + {7'd0, ack_release} + {7'd0, cpl_release}
                              - {7'd0, victim_pending};
    wire [1:0] late_taken = {1'b0, new_hold | new_lookup} + {1'b0, new_lookup | replay_take};
    reg  [7:0] available_next;

    always @(*) begin
        case (late_taken)
            2'd0: available_next = available_base;
            2'd1: available_next = available_base - 8'd1;
            default: available_next = available_base - 8'd2;
        endcase
    end

    always @(posedge clk) begin
        if (!rst_n)
            available <= N[7:0];
        else
            available <= available_next;
    end

    // a replay takes its reservation before the same cycle's match is judged
    assign room_new = replay_take ? (available >= 8'd3) : (available >= 8'd2);
    assign room_replay = (available >= 8'd1);

    // replay candidate, registered a cycle ahead of its read; after a replay the next cycle has no
    // candidate, which costs nothing because the next read is two cycles away
    // round-robin from the entry after the last one replayed, so that lower entries made ready again
    // and again cannot hold back a higher one
    reg  [6:0]   replay_last;
    reg  [N-1:0] after_last;
    integer a;
    always @(*) begin
        for (a = 0; a < N; a = a + 1)
            after_last[a] = (a[6:0] > replay_last);
    end

    wire [N-1:0] ready_after = ready_vec & after_last;
    wire [N-1:0] ready_first = (|ready_after) ? lowest(ready_after) : lowest(ready_vec);
    reg [31:0] ready_key;
    reg [1:0]  ready_opcode;
    reg [7:0]  ready_requester;
    reg        ready_gen;
    integer r;
    always @(*) begin
        ready_key = 32'd0;
        ready_opcode = 2'd0;
        ready_requester = 8'd0;
        ready_gen = 1'b0;
        for (r = 0; r < N; r = r + 1)
            if (ready_first[r]) begin
                ready_key = ready_key | key_all[r*32 +: 32];
                ready_opcode = ready_opcode | opcode_all[r*2 +: 2];
                ready_requester = ready_requester | requester_all[r*8 +: 8];
                ready_gen = ready_gen | gen_all[r];
            end
    end

    always @(posedge clk) begin
        if (!rst_n)
            replay_valid <= 1'b0;
        else
            replay_valid <= (|ready_vec) && !replay_take;
    end

    wire replay_clk;

    dir_clock_gate u_replay_gate (
        .clk(clk),
        .enable(|ready_vec),
        .test_enable(scan_en),
        .gated_clk(replay_clk)
    );

    // the first search after reset starts at entry 0
    wire replay_last_clk;

    dir_clock_gate u_replay_last_gate (
        .clk(clk),
        .enable(replay_valid | !rst_n),
        .test_enable(scan_en),
        .gated_clk(replay_last_clk)
    );

    always @(posedge replay_last_clk) begin
        if (!rst_n)
            replay_last <= N[6:0] - 7'd1;
        else if (replay_take)
            replay_last <= replay_index;
    end

    always @(posedge replay_clk) begin
        replay_index <= encode(ready_first);
        replay_key <= ready_key;
        replay_opcode <= ready_opcode;
        replay_requester <= ready_requester;
        replay_gen <= ready_gen;
    end

    always @(posedge clk) begin
        if (!rst_n)
            err_ack_drop <= 1'b0;
        else
            err_ack_drop <= ack_valid_q && !(|ack_accept_vec);
    end

endmodule
