module dir_lookup (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  die,

    input  wire        issue_valid,
    input  wire [6:0]  issue_entry,
    input  wire        issue_gen,
    input  wire [31:0] issue_key,
    input  wire [1:0]  issue_opcode,
    input  wire [7:0]  issue_requester,
    output wire        slot_free,
    output wire        sweep_done,

    output wire [7:0]  pin_set,
    output wire [6:0]  pin_entry,
    input  wire [7:0]  pin_ways,
    input  wire        release_any,

    output wire        lookup_done,
    output wire        lookup_valid,
    output wire [6:0]  lookup_entry,
    output reg  [2:0]  lookup_next,
    output reg         lookup_way_valid,
    output reg  [2:0]  lookup_way,
    output reg  [1:0]  lookup_response,
    output wire        victim_valid,
    output wire [31:0] victim_key,
    output wire [2:0]  victim_way,
    output wire        victim_tail,
    input  wire [6:0]  victim_index,
    input  wire        victim_gen,
    output wire        convert_valid,
    output wire [6:0]  convert_entry,

    output reg         job_valid,
    output reg  [15:0] job_clusters,
    output reg  [2:0]  job_dies,
    output reg         job_overflow,
    output reg  [3:0]  job_pointer_valid,
    output reg  [23:0] job_pointers,
    output reg         job_exclude,
    output reg         job_local,
    output reg  [5:0]  job_core,
    output reg  [2:0]  job_die_onehot,
    output reg  [31:0] job_key,
    output wire [6:0]  job_entry,
    output wire        job_gen,
    output reg         job_victim,
    input  wire [2:0]  queue_space,

    output reg         err_ecc_single,
    output reg         err_ecc_fine,
    output reg         err_ecc_coarse,
    output reg  [10:0] err_log
);

    localparam [1:0] READ_SHARED = 2'd0;
    localparam [1:0] READ_UNIQUE = 2'd1;
    localparam [1:0] UPGRADE     = 2'd2;
    localparam [1:0] EVICT       = 2'd3;

    localparam [2:0] READY = 3'd2;
    localparam [2:0] WAIT  = 3'd4;
    localparam [2:0] ACKS  = 3'd5;
    localparam [2:0] CPL   = 3'd6;

    localparam [1:0] SHARED = 2'd1;
    localparam [1:0] OWNED  = 2'd2;

    localparam [55:0] POISON_WORD = 56'd3 << 24;
    localparam [55:0] OVERFLOW_WORD = 56'd1 << 28;

    function [7:0] lowest8;
        input [7:0] vector;
        begin
            lowest8 = vector & ~({vector[6:0], 1'b0} | {vector[5:0], 2'b0} | {vector[4:0], 3'b0} | {vector[3:0], 4'b0}
                                | {vector[2:0], 5'b0} | {vector[1:0], 6'b0} | {vector[0], 7'b0});
        end
    endfunction

    /* verilator lint_off UNUSEDSIGNAL */
    function [2:0] encode8;
        input [7:0] onehot;
        begin
            encode8[0] = onehot[1] | onehot[3] | onehot[5] | onehot[7];
            encode8[1] = onehot[2] | onehot[3] | onehot[6] | onehot[7];
            encode8[2] = onehot[4] | onehot[5] | onehot[6] | onehot[7];
        end
    endfunction
    /* verilator lint_on UNUSEDSIGNAL */

    // stage valids
    reg v2;
    reg v3;
    reg v4;
    reg v5;
    reg v6;
    reg v7;

    // initialization sweep
    reg       sweep_active;
    reg [7:0] sweep_row;

    always @(posedge clk) begin
        if (!rst_n) begin
            sweep_active <= 1'b1;
            sweep_row <= 8'd0;
        end else if (sweep_active) begin
            sweep_row <= sweep_row + 8'd1;
            if (sweep_row == 8'd255)
                sweep_active <= 1'b0;
        end
    end

    assign sweep_done = !sweep_active;

    // read issue: never in a write-back cycle, two or more cycles after the last read, and an
    // even distance from it while a write-back is pending
    wire [1:0] in_flight = {1'b0, v3} + {1'b0, v4} + {1'b0, v5};
    wire queues_ready = (queue_space > {1'b0, in_flight});
    assign slot_free = sweep_done && !v2 && !v6 && (v3 || !v4) && queues_ready;

    // stage 2: read
    reg [6:0]  e2;
    reg        g2;
    reg [31:0] key2;
    reg [1:0]  op2;
    reg [7:0]  rq2;
    wire       stage2_clk;

    dir_clock_gate u_stage2_gate (
        .clk(clk),
        .enable(issue_valid),
        .test_enable(scan_en),
        .gated_clk(stage2_clk)
    );

    always @(posedge stage2_clk) begin
        e2 <= issue_entry;
        g2 <= issue_gen;
        key2 <= issue_key;
        op2 <= issue_opcode;
        rq2 <= issue_requester;
    end

    // stage 3: capture
    reg [6:0]  e3;
    reg        g3;
    reg [31:0] key3;
    reg [1:0]  op3;
    reg        local3;
    reg [5:0]  core3;
    reg [2:0]  die3;
    reg        cancel3;
    wire       stage3_clk;
    wire [1:0] relative_die = rq2[7:6] - die - 2'd1;

    dir_clock_gate u_stage3_gate (
        .clk(clk),
        .enable(v2),
        .test_enable(scan_en),
        .gated_clk(stage3_clk)
    );

    always @(posedge stage3_clk) begin
        e3 <= e2;
        g3 <= g2;
        key3 <= key2;
        op3 <= op2;
        local3 <= (rq2[7:6] == die);
        core3 <= rq2[5:0];
        die3 <= (3'd1 << relative_die) & 3'b111;
    end

    assign pin_set = key3[7:0];
    assign pin_entry = e3;

    // macros and their port registers; macro m < 4 is coarse m, m >= 4 is fine m - 4
    reg  [895:0]  row5;
    reg  [7:0]    set5;
    reg  [1023:0] row6;
    reg  [7:0]    set6;
    reg  [7:0]    set7;
    wire [1023:0] read_data;
    wire [1023:0] write_data;

    wire [7:0]  mem_enable;
    wire [7:0]  mem_write;
    wire [63:0] mem_address;
    // a read is never issued in the cycle that loads a write-back, so v6 selects without the late issue
    wire        load_write = sweep_active | v6;
    wire        load_address = sweep_active | issue_valid | v6;
    wire        address_gate = sweep_active | slot_free | v6;

    genvar m;
    generate
        for (m = 0; m < 8; m = m + 1) begin : g_port
            reg         enable_q;
            reg         write_q;
            reg [7:0]   address_q;
            reg [127:0] data_q;
            wire        address_clk;
            wire        data_clk;

            dir_clock_gate u_address_gate (
                .clk(clk),
                .enable(address_gate),
                .test_enable(scan_en),
                .gated_clk(address_clk)
            );

            dir_clock_gate u_data_gate (
                .clk(clk),
                .enable(load_write),
                .test_enable(scan_en),
                .gated_clk(data_clk)
            );

            always @(posedge clk) begin
                if (!rst_n) begin
                    enable_q <= 1'b0;
                    write_q <= 1'b0;
                end else begin
                    enable_q <= load_address;
                    write_q <= load_write;
                end
            end

            always @(posedge address_clk) begin
                if (sweep_active)
                    address_q <= sweep_row;
                else if (v6)
                    address_q <= set6;
                else
                    address_q <= issue_key[7:0];
            end

            always @(posedge data_clk) begin
                data_q <= sweep_active ? 128'd0 : row6[128*m +: 128];
            end

            assign mem_enable[m] = enable_q;
            assign mem_write[m] = write_q;
            assign mem_address[8*m +: 8] = address_q;
            assign write_data[128*m +: 128] = data_q;
        end
    endgenerate

    dir_sram u_coarse0 (
        .clk(clk),
        .enable(mem_enable[0]),
        .write(mem_write[0]),
        .address(mem_address[0 +: 8]),
        .write_data(write_data[0 +: 128]),
        .read_data(read_data[0 +: 128])
    );

    dir_sram u_coarse1 (
        .clk(clk),
        .enable(mem_enable[1]),
        .write(mem_write[1]),
        .address(mem_address[8 +: 8]),
        .write_data(write_data[128 +: 128]),
        .read_data(read_data[128 +: 128])
    );

    dir_sram u_coarse2 (
        .clk(clk),
        .enable(mem_enable[2]),
        .write(mem_write[2]),
        .address(mem_address[16 +: 8]),
        .write_data(write_data[256 +: 128]),
        .read_data(read_data[256 +: 128])
    );

    dir_sram u_coarse3 (
        .clk(clk),
        .enable(mem_enable[3]),
        .write(mem_write[3]),
        .address(mem_address[24 +: 8]),
        .write_data(write_data[384 +: 128]),
        .read_data(read_data[384 +: 128])
    );

    dir_sram u_fine0 (
        .clk(clk),
        .enable(mem_enable[4]),
        .write(mem_write[4]),
        .address(mem_address[32 +: 8]),
        .write_data(write_data[512 +: 128]),
        .read_data(read_data[512 +: 128])
    );

    dir_sram u_fine1 (
        .clk(clk),
        .enable(mem_enable[5]),
        .write(mem_write[5]),
        .address(mem_address[40 +: 8]),
        .write_data(write_data[640 +: 128]),
        .read_data(read_data[640 +: 128])
    );

    dir_sram u_fine2 (
        .clk(clk),
        .enable(mem_enable[6]),
        .write(mem_write[6]),
        .address(mem_address[48 +: 8]),
        .write_data(write_data[768 +: 128]),
        .read_data(read_data[768 +: 128])
    );

    dir_sram u_fine3 (
        .clk(clk),
        .enable(mem_enable[7]),
        .write(mem_write[7]),
        .address(mem_address[56 +: 8]),
        .write_data(write_data[896 +: 128]),
        .read_data(read_data[896 +: 128])
    );

    // ECC check and correction of all 16 words in the capture cycle
    wire [895:0] corrected;
    wire [15:0]  single;
    wire [15:0]  double;

    genvar d;
    generate
        for (d = 0; d < 16; d = d + 1) begin : g_decode
            dir_ecc_decode u_decode (
                .word(read_data[64*d +: 64]),
                .data(corrected[56*d +: 56]),
                .single_error(single[d]),
                .double_error(double[d])
            );
        end
    endgenerate

    reg [895:0] cap_data;
    reg [15:0]  cap_single;
    reg [15:0]  cap_double;
    reg [6:0]   e4;
    reg         g4;
    reg [31:0]  key4;
    reg [1:0]   op4;
    reg         local4;
    reg [5:0]   core4;
    reg [2:0]   die4;
    reg         cancel4;
    reg         bypass6;
    reg         bypass7;
    reg [7:0]   hit6;
    reg [7:0]   hit7;
    reg [7:0]   invalid6;
    reg [7:0]   invalid7;
    reg [7:0]   poison6;
    reg [7:0]   poison7;
    reg [7:0]   pin4;
    wire        stage4_clk;

    dir_clock_gate u_stage4_gate (
        .clk(clk),
        .enable(v3),
        .test_enable(scan_en),
        .gated_clk(stage4_clk)
    );

    // tag compare of the two older rows one cycle ahead, to keep the bypass select off the hit path
    wire [7:0] hit_older1;
    wire [7:0] hit_older2;
    wire [7:0] invalid_older1;
    wire [7:0] invalid_older2;
    wire [7:0] poison_older1;
    wire [7:0] poison_older2;

    genvar o;
    generate
        for (o = 0; o < 8; o = o + 1) begin : g_older
            wire [25:0] older1 = row5[56*o +: 26];
            wire [25:0] older2 = write_data[64*o +: 26];
            assign hit_older1[o] = (older1[25:24] == SHARED || older1[25:24] == OWNED) && (older1[23:0] == key3[31:8]);
            assign hit_older2[o] = (older2[25:24] == SHARED || older2[25:24] == OWNED) && (older2[23:0] == key3[31:8]);
            assign invalid_older1[o] = (older1[25:24] == 2'd0);
            assign invalid_older2[o] = (older2[25:24] == 2'd0);
            assign poison_older1[o] = (older1[25:24] == 2'd3);
            assign poison_older2[o] = (older2[25:24] == 2'd3);
        end
    endgenerate

    // the two older lookups short of their write-back sit in stages 5 and 7 now
    always @(posedge stage4_clk) begin
        cap_data <= corrected;
        cap_single <= single;
        cap_double <= double;
        e4 <= e3;
        g4 <= g3;
        key4 <= key3;
        op4 <= op3;
        local4 <= local3;
        core4 <= core3;
        die4 <= die3;
        cancel4 <= cancel3;
        bypass6 <= v5 && (set5 == key3[7:0]);
        bypass7 <= v7 && (set7 == key3[7:0]);
        hit6 <= hit_older1;
        hit7 <= hit_older2;
        invalid6 <= invalid_older1;
        invalid7 <= invalid_older2;
        poison6 <= poison_older1;
        poison7 <= poison_older2;
        pin4 <= pin_ways;
    end

    // stage 4: bypass, tag compare, next state
    wire [7:0]  set4 = key4[7:0];
    wire [23:0] tag4 = key4[31:8];
    wire        act = v4 && !cancel4;
    wire [15:0] cluster_onehot = 16'd1 << core4[5:2];
    wire [15:0] own_clusters = local4 ? cluster_onehot : 16'd0;
    wire [2:0]  own_dies = local4 ? 3'd0 : die4;
    wire [55:0] own_fine = local4 ? {49'd0, 1'b1, core4} : 56'd0;
    wire [55:0] alone_shared = {11'd0, own_dies, own_clusters, SHARED, tag4};
    wire [55:0] alone_owned = {11'd0, own_dies, own_clusters, OWNED, tag4};

    wire [447:0] coarse_now;
    wire [447:0] fine_now;
    wire [447:0] coarse_hit;
    wire [447:0] fine_hit;
    wire [7:0]   hit_vec;
    wire [7:0]   invalid_vec;
    wire [7:0]   poison_vec;
    wire [7:0]   agent_vec;
    wire [7:0]   inval_vec;
    wire [7:0]   younger_vec;
    wire [15:0]  response_all;

    genvar w;
    generate
        for (w = 0; w < 8; w = w + 1) begin : g_way
            // coarse word of way w is word w of the row, its fine word is word 8 + w
            wire [55:0] coarse_captured = cap_double[w] ? POISON_WORD : cap_data[56*w +: 56];
            wire [55:0] fine_captured = cap_double[8+w] ? OVERFLOW_WORD : cap_data[56*(8+w) +: 56];
            wire [55:0] coarse = bypass6 ? row6[64*w +: 56] : bypass7 ? write_data[64*w +: 56] : coarse_captured;
            wire [55:0] fine = bypass6 ? row6[64*(8+w) +: 56] : bypass7 ? write_data[64*(8+w) +: 56] : fine_captured;

            wire [1:0]  state = coarse[25:24];
            wire        owned = (state == OWNED);
            wire [15:0] clusters = coarse[41:26];
            wire [2:0]  dies = coarse[44:42];
            wire        overflow = fine[28];
            wire [3:0]  pointer_valid = {fine[27], fine[20], fine[13], fine[6]};
            wire [23:0] pointers = {fine[26:21], fine[19:14], fine[12:7], fine[5:0]};

            wire [3:0] own_pointer;
            genvar p;
            for (p = 0; p < 4; p = p + 1) begin : g_pointer
                assign own_pointer[p] = local4 && pointer_valid[p] && (pointers[6*p +: 6] == core4);
            end

            wire own_is_pointer = !overflow && (own_pointer != 4'd0);
            wire own_die_set = !local4 && ((dies & die4) != 3'd0);
            wire owned_by_own = owned && (local4 ? (!overflow && own_pointer[0]) : own_die_set);
            wire other_local = overflow ? (clusters != 16'd0) : ((pointer_valid & ~own_pointer) != 4'd0);
            wire other_remote = ((dies & ~(local4 ? 3'd0 : die4)) != 3'd0);
            wire has_other = other_local | other_remote;
            wire has_agent = (overflow ? (clusters != 16'd0) : (pointer_valid != 4'd0)) || (dies != 3'd0);

            // add the requester to a shared line
            wire [3:0]  unused_pointer = ~pointer_valid;
            wire [3:0]  free_pointer = unused_pointer & ~{unused_pointer[2:0], 1'b0} & ~{unused_pointer[1:0], 2'b0}
                                     & ~{unused_pointer[0], 3'b0};
            reg [55:0] fine_added;
            integer a;
            always @(*) begin
                fine_added = fine;
                for (a = 0; a < 4; a = a + 1)
                    if (free_pointer[a])
                        fine_added[7*a +: 7] = {1'b1, core4};
            end

            wire        pointers_full = (pointer_valid == 4'b1111);
            wire [55:0] coarse_add_local = {coarse[55:42], clusters | cluster_onehot, coarse[25:0]};
            wire [55:0] coarse_add_remote = {coarse[55:45], dies | die4, coarse[41:0]};
            wire [55:0] coarse_added = local4 ? coarse_add_local : coarse_add_remote;
            wire [55:0] fine_add = (!local4 || overflow || own_is_pointer) ? fine
                                 : pointers_full ? OVERFLOW_WORD : fine_added;
            wire [55:0] coarse_add = (local4 && own_is_pointer) ? coarse : coarse_added;

            // remove the requester from a shared line
            wire [3:0] kept_valid = pointer_valid & ~own_pointer;
            reg  [15:0] kept_clusters;
            integer k;
            always @(*) begin
                kept_clusters = 16'd0;
                for (k = 0; k < 4; k = k + 1)
                    if (kept_valid[k])
                        kept_clusters = kept_clusters | (16'd1 << pointers[6*k+2 +: 4]);
            end

            wire [55:0] fine_removed = {fine[55:28], kept_valid[3], fine[26:21], kept_valid[2], fine[19:14],
                                        kept_valid[1], fine[12:7], kept_valid[0], fine[5:0]};
            wire [2:0]  dies_removed = dies & ~(local4 ? 3'd0 : die4);
            wire        local_removal = local4 && !overflow;
            wire [15:0] clusters_left = local_removal ? kept_clusters : clusters;
            wire [3:0]  pointers_left = local_removal ? kept_valid : pointer_valid;
            wire        empty = (overflow ? (clusters_left == 16'd0) : (pointers_left == 4'd0)) && (dies_removed == 3'd0);
            wire [55:0] coarse_removed = empty ? 56'd0 : {coarse[55:45], dies_removed, clusters_left, coarse[25:0]};
            wire [55:0] fine_remove = empty ? 56'd0 : (local_removal ? fine_removed : fine);

            // next state of this way, should it hit
            reg [55:0] coarse_next;
            reg [55:0] fine_next;
            reg [1:0]  response;
            always @(*) begin
                case (op4)
                    READ_SHARED: begin
                        coarse_next = owned ? alone_shared : coarse_add;
                        fine_next = owned ? own_fine : fine_add;
                        response = 2'd1;
                    end
                    EVICT: begin
                        coarse_next = owned ? (owned_by_own ? 56'd0 : coarse) : coarse_removed;
                        fine_next = owned ? (owned_by_own ? 56'd0 : fine) : fine_remove;
                        response = 2'd0;
                    end
                    default: begin
                        coarse_next = owned_by_own ? coarse : alone_owned;
                        fine_next = owned_by_own ? fine : own_fine;
                        response = ((op4 == UPGRADE) && (own_is_pointer || own_die_set)) ? 2'd3 : 2'd2;
                    end
                endcase
            end

            wire wants_inval = (op4 == READ_UNIQUE) || (op4 == UPGRADE) || ((op4 == READ_SHARED) && owned);

            assign coarse_now[56*w +: 56] = coarse;
            assign fine_now[56*w +: 56] = fine;
            assign coarse_hit[56*w +: 56] = coarse_next;
            assign fine_hit[56*w +: 56] = fine_next;
            wire [1:0] state_captured = coarse_captured[25:24];
            wire hit_captured = (state_captured == SHARED || state_captured == OWNED) && (coarse_captured[23:0] == tag4);
            assign hit_vec[w] = bypass6 ? hit6[w] : bypass7 ? hit7[w] : hit_captured;
            assign invalid_vec[w] = bypass6 ? invalid6[w] : bypass7 ? invalid7[w] : (state_captured == 2'd0);
            assign poison_vec[w] = bypass6 ? poison6[w] : bypass7 ? poison7[w] : (state_captured == 2'd3);
            assign agent_vec[w] = has_agent;
            assign inval_vec[w] = wants_inval && has_other && !owned_by_own;
            assign younger_vec[w] = (coarse[23:0] == key2[31:8]);
            assign response_all[2*w +: 2] = response;
        end
    endgenerate

    // hit, or the way to allocate
    wire [7:0] hit_onehot = lowest8(hit_vec);
    wire       hit = (hit_vec != 8'd0);
    wire       is_evict = (op4 == EVICT);
    wire [7:0] eligible = ~poison_vec & ~pin4;
    wire [7:0] invalid_eligible = eligible & invalid_vec;
    wire       use_invalid = (invalid_eligible != 8'd0);
    wire       any_eligible = (eligible != 8'd0);

    reg  [2:0] round_robin;
    wire [7:0] rotated = (eligible >> round_robin) | (eligible << (4'd8 - {1'b0, round_robin}));
    wire [7:0] rotated_first = lowest8(rotated);
    wire [7:0] round_robin_pick = (rotated_first << round_robin) | (rotated_first >> (4'd8 - {1'b0, round_robin}));
    wire [7:0] victim_onehot = use_invalid ? lowest8(invalid_eligible) : round_robin_pick;
    wire [2:0] victim_number = encode8(victim_onehot);

    wire miss_record = !hit && !is_evict && any_eligible;
    wire must_wait = !hit && !is_evict && !any_eligible && (pin4 != 8'd0);
    wire evicting = miss_record && !use_invalid;
    wire [7:0] allocate_onehot = (act && miss_record) ? victim_onehot : 8'd0;
    wire [7:0] update_onehot = (act && hit) ? hit_onehot : 8'd0;

    assign victim_valid = act && evicting && ((victim_onehot & agent_vec) != 8'd0);

    reg [23:0] victim_tag;
    reg [1:0]  hit_response;
    integer v;
    always @(*) begin
        victim_tag = 24'd0;
        hit_response = 2'd0;
        for (v = 0; v < 8; v = v + 1) begin
            if (victim_onehot[v])
                victim_tag = victim_tag | coarse_now[56*v +: 24];
            if (hit_onehot[v])
                hit_response = hit_response | response_all[2*v +: 2];
        end
    end

    assign victim_key = {victim_tag, set4};
    assign victim_way = victim_number;

    // a younger lookup of the victim's line is held behind the victim entry
    wire younger_conflict = v2 && (key2[7:0] == set4) && ((victim_onehot & younger_vec) != 8'd0);
    assign convert_valid = victim_valid && younger_conflict;
    assign convert_entry = e2;
    assign victim_tail = !younger_conflict;

    wire own_inval = act && hit && ((hit_onehot & inval_vec) != 8'd0);

    assign lookup_done = v4;
    assign lookup_valid = act;
    assign lookup_entry = e4;

    always @(*) begin
        lookup_way_valid = 1'b0;
        lookup_way = victim_number;
        lookup_response = (op4 == READ_SHARED) ? 2'd1 : 2'd2;
        lookup_next = CPL;
        if (hit) begin
            lookup_way_valid = 1'b1;
            lookup_way = encode8(hit_onehot);
            lookup_response = hit_response;
            lookup_next = own_inval ? ACKS : CPL;
        end else if (is_evict) begin
            lookup_response = 2'd0;
        end else if (miss_record) begin
            lookup_way_valid = 1'b1;
        end else if (must_wait) begin
            lookup_next = release_any ? READY : WAIT;
        end
    end

    always @(posedge clk) begin
        if (!rst_n)
            round_robin <= 3'd0;
        else if (act && evicting)
            round_robin <= victim_number + 3'd1;
    end

    // updated row
    wire [895:0] row_next;
    genvar u;
    generate
        for (u = 0; u < 8; u = u + 1) begin : g_update
            assign row_next[56*u +: 56] = update_onehot[u] ? coarse_hit[56*u +: 56]
                                        : allocate_onehot[u] ? ((op4 == READ_SHARED) ? alone_shared : alone_owned)
                                        : coarse_now[56*u +: 56];
            assign row_next[56*(8+u) +: 56] = update_onehot[u] ? fine_hit[56*u +: 56]
                                            : allocate_onehot[u] ? own_fine
                                            : fine_now[56*u +: 56];
        end
    endgenerate

    // invalidation job of this lookup: its own, or the victim's back-invalidation
    wire       job_next = own_inval | victim_valid;
    wire [7:0] job_onehot = hit ? hit_onehot : victim_onehot;
    reg [55:0] job_coarse;
    reg [55:0] job_fine;
    integer j;
    always @(*) begin
        job_coarse = 56'd0;
        job_fine = 56'd0;
        for (j = 0; j < 8; j = j + 1)
            if (job_onehot[j]) begin
                job_coarse = job_coarse | coarse_now[56*j +: 56];
                job_fine = job_fine | fine_now[56*j +: 56];
            end
    end

    // stage 5: encode and split
    reg [6:0]   job_own_entry;
    reg         job_own_gen;
    wire        stage5_clk;
    wire        job_clk;

    dir_clock_gate u_stage5_gate (
        .clk(clk),
        .enable(v4),
        .test_enable(scan_en),
        .gated_clk(stage5_clk)
    );

    dir_clock_gate u_job_gate (
        .clk(clk),
        .enable(act),
        .test_enable(scan_en),
        .gated_clk(job_clk)
    );

    always @(posedge stage5_clk) begin
        row5 <= row_next;
        set5 <= set4;
    end

    always @(posedge job_clk) begin
        job_clusters <= job_coarse[41:26];
        job_dies <= job_coarse[44:42];
        job_overflow <= job_fine[28];
        job_pointer_valid <= {job_fine[27], job_fine[20], job_fine[13], job_fine[6]};
        job_pointers <= {job_fine[26:21], job_fine[19:14], job_fine[12:7], job_fine[5:0]};
        job_exclude <= own_inval;
        job_local <= local4;
        job_core <= core4;
        job_die_onehot <= die4;
        job_key <= own_inval ? key4 : victim_key;
        job_own_entry <= e4;
        job_own_gen <= g4;
        job_victim <= !own_inval;
    end

    // the victim entry is taken in stage 5
    assign job_entry = job_victim ? victim_index : job_own_entry;
    assign job_gen = job_victim ? victim_gen : job_own_gen;

    wire [1023:0] encoded;
    genvar n;
    generate
        for (n = 0; n < 16; n = n + 1) begin : g_encode
            dir_ecc_encode u_encode (
                .data(row5[56*n +: 56]),
                .word(encoded[64*n +: 64])
            );
        end
    endgenerate

    // stage 6: write-back data, one cycle ahead of the macros
    wire stage6_clk;

    dir_clock_gate u_stage6_gate (
        .clk(clk),
        .enable(v5),
        .test_enable(scan_en),
        .gated_clk(stage6_clk)
    );

    always @(posedge stage6_clk) begin
        row6 <= encoded;
        set6 <= set5;
    end

    always @(posedge clk) begin
        set7 <= set6;
    end

    always @(posedge clk) begin
        if (!rst_n) begin
            v2 <= 1'b0;
            v3 <= 1'b0;
            v4 <= 1'b0;
            v5 <= 1'b0;
            v6 <= 1'b0;
            v7 <= 1'b0;
            cancel3 <= 1'b0;
            job_valid <= 1'b0;
        end else begin
            v2 <= issue_valid;
            v3 <= v2;
            v4 <= v3;
            v5 <= v4;
            v6 <= v5;
            v7 <= v6;
            cancel3 <= convert_valid;
            job_valid <= job_next;
        end
    end

    // ECC error reports; a bypassed row was checked by the lookup that wrote it
    wire        checked = v4 && !bypass6 && !bypass7;
    wire [7:0]  coarse_double = cap_double[7:0];
    wire [2:0]  error_way = encode8(lowest8(coarse_double));
    wire        error_clk;

    dir_clock_gate u_error_gate (
        .clk(clk),
        .enable(checked && (coarse_double != 8'd0)),
        .test_enable(scan_en),
        .gated_clk(error_clk)
    );

    always @(posedge clk) begin
        if (!rst_n) begin
            err_ecc_single <= 1'b0;
            err_ecc_fine <= 1'b0;
            err_ecc_coarse <= 1'b0;
        end else begin
            err_ecc_single <= checked && (cap_single != 16'd0);
            err_ecc_fine <= checked && (cap_double[15:8] != 8'd0);
            err_ecc_coarse <= checked && (coarse_double != 8'd0);
        end
    end

    always @(posedge error_clk) begin
        err_log <= {error_way, set4};
    end

endmodule
