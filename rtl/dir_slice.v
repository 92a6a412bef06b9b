module dir_slice #(
    parameter ACK_ENTRIES = 65
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        req_valid,
    input  wire [95:0] req_flit,
    output wire        req_credit,
    output wire        cpl_valid,
    output wire [63:0] cpl_flit,
    input  wire        cpl_credit,
    input  wire [1:0]  cfg_slice,
    input  wire [1:0]  cfg_die,
    input  wire        cfg_enable,
    output wire        err_ecc_single,
    output wire        err_ecc_fine,
    output wire        err_ecc_coarse,
    output wire [10:0] err_log,
    output wire        err_ack_drop,
    output wire        err_flit_drop,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        test_mode,
    input  wire [7:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        scan_en,
    output wire [7:0]  scan_out,
    output wire [3:0]  inv_valid,
    output wire [63:0] inv_flit_b0,
    output wire [63:0] inv_flit_b1,
    output wire [63:0] inv_flit_b2,
    output wire [63:0] inv_flit_b3,
    input  wire [3:0]  inv_credit,
    input  wire        ack_valid,
    input  wire [23:0] ack_msg
);

    // the scan chains are stitched after placement
    assign scan_out = 8'd0;

    // port registers for reset and configuration
    reg       reset_n;
    reg [1:0] slice_number;
    reg [1:0] die_number;
    reg       enable;

    always @(posedge clk) begin
        reset_n <= rst_n;
        slice_number <= cfg_slice;
        die_number <= cfg_die;
    end

    always @(posedge clk) begin
        if (!reset_n)
            enable <= 1'b0;
        else
            enable <= cfg_enable;
    end

    wire        head_valid;
    wire [31:0] head_key;
    wire [1:0]  head_opcode;
    wire [7:0]  head_requester;
    wire [9:0]  head_tag;
    wire        match_any;
    wire        room_new;
    wire        room_replay;
    wire        slot_free;
    wire        sweep_done;
    wire [6:0]  alloc_index;
    wire        alloc_gen;
    wire        replay_valid;
    wire [6:0]  replay_index;
    wire        replay_gen;
    wire [31:0] replay_key;
    wire [1:0]  replay_opcode;
    wire [7:0]  replay_requester;
    wire        new_hold;
    wire        new_lookup;
    wire        replay_take;
    wire        issue_valid;
    wire [6:0]  issue_entry;
    wire        issue_gen;
    wire [31:0] issue_key;
    wire [1:0]  issue_opcode;
    wire [7:0]  issue_requester;

    dir_intake u_intake (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .enable(enable),
        .sweep_done(sweep_done),
        .req_valid(req_valid),
        .req_flit(req_flit),
        .req_credit(req_credit),
        .err_flit_drop(err_flit_drop),
        .head_valid(head_valid),
        .head_key(head_key),
        .head_opcode(head_opcode),
        .head_requester(head_requester),
        .head_tag(head_tag),
        .match_any(match_any),
        .room_new(room_new),
        .room_replay(room_replay),
        .slot_free(slot_free),
        .alloc_index(alloc_index),
        .alloc_gen(alloc_gen),
        .replay_valid(replay_valid),
        .replay_index(replay_index),
        .replay_gen(replay_gen),
        .replay_key(replay_key),
        .replay_opcode(replay_opcode),
        .replay_requester(replay_requester),
        .new_hold(new_hold),
        .new_lookup(new_lookup),
        .replay_take(replay_take),
        .issue_valid(issue_valid),
        .issue_entry(issue_entry),
        .issue_gen(issue_gen),
        .issue_key(issue_key),
        .issue_opcode(issue_opcode),
        .issue_requester(issue_requester)
    );

    wire [7:0]  pin_set;
    wire [6:0]  pin_entry;
    wire [7:0]  pin_ways;
    wire        release_any;
    wire        lookup_done;
    wire        lookup_valid;
    wire [6:0]  lookup_entry;
    wire [2:0]  lookup_next;
    wire        lookup_way_valid;
    wire [2:0]  lookup_way;
    wire [1:0]  lookup_response;
    wire        victim_valid;
    wire [31:0] victim_key;
    wire [2:0]  victim_way;
    wire        victim_tail;
    wire [6:0]  victim_index;
    wire        victim_gen;
    wire        convert_valid;
    wire [6:0]  convert_entry;
    wire        count_valid;
    wire [6:0]  count_entry;
    wire [6:0]  count_value;
    wire        ack_push_valid;
    wire [6:0]  ack_push_index;
    wire        lookup_push_valid;
    wire [6:0]  lookup_push_index;
    wire [6:0]  cpl_index;
    wire        cpl_select;
    wire [1:0]  cpl_response;
    wire [31:0] cpl_key;
    wire [7:0]  cpl_requester;
    wire [9:0]  cpl_tag;
    wire        cpl_gen;

    dir_ack_table #(
        .ACK_ENTRIES(ACK_ENTRIES)
    ) u_table (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .head_valid(head_valid),
        .head_key(head_key),
        .head_opcode(head_opcode),
        .head_requester(head_requester),
        .head_tag(head_tag),
        .new_hold(new_hold),
        .new_lookup(new_lookup),
        .replay_take(replay_take),
        .match_any(match_any),
        .room_new(room_new),
        .room_replay(room_replay),
        .alloc_index(alloc_index),
        .alloc_gen(alloc_gen),
        .replay_valid(replay_valid),
        .replay_index(replay_index),
        .replay_gen(replay_gen),
        .replay_key(replay_key),
        .replay_opcode(replay_opcode),
        .replay_requester(replay_requester),
        .pin_set(pin_set),
        .pin_entry(pin_entry),
        .pin_ways(pin_ways),
        .release_any(release_any),
        .lookup_done(lookup_done),
        .lookup_valid(lookup_valid),
        .lookup_entry(lookup_entry),
        .lookup_next(lookup_next),
        .lookup_way_valid(lookup_way_valid),
        .lookup_way(lookup_way),
        .lookup_response(lookup_response),
        .victim_valid(victim_valid),
        .victim_key(victim_key),
        .victim_way(victim_way),
        .victim_tail(victim_tail),
        .victim_index(victim_index),
        .victim_gen(victim_gen),
        .convert_valid(convert_valid),
        .convert_entry(convert_entry),
        .count_valid(count_valid),
        .count_entry(count_entry),
        .count_value(count_value),
        .ack_valid(ack_valid),
        .ack_msg(ack_msg),
        .err_ack_drop(err_ack_drop),
        .ack_push_valid(ack_push_valid),
        .ack_push_index(ack_push_index),
        .lookup_push_valid(lookup_push_valid),
        .lookup_push_index(lookup_push_index),
        .cpl_index(cpl_index),
        .cpl_select(cpl_select),
        .cpl_response(cpl_response),
        .cpl_key(cpl_key),
        .cpl_requester(cpl_requester),
        .cpl_tag(cpl_tag),
        .cpl_gen(cpl_gen)
    );

    wire        job_valid;
    wire [15:0] job_clusters;
    wire [2:0]  job_dies;
    wire        job_overflow;
    wire [3:0]  job_pointer_valid;
    wire [23:0] job_pointers;
    wire        job_exclude;
    wire        job_local;
    wire [5:0]  job_core;
    wire [2:0]  job_die_onehot;
    wire [31:0] job_key;
    wire [6:0]  job_entry;
    wire        job_gen;
    wire        job_victim;
    wire [2:0]  queue_space;

    dir_lookup u_lookup (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .die(die_number),
        .issue_valid(issue_valid),
        .issue_entry(issue_entry),
        .issue_gen(issue_gen),
        .issue_key(issue_key),
        .issue_opcode(issue_opcode),
        .issue_requester(issue_requester),
        .slot_free(slot_free),
        .sweep_done(sweep_done),
        .pin_set(pin_set),
        .pin_entry(pin_entry),
        .pin_ways(pin_ways),
        .release_any(release_any),
        .lookup_done(lookup_done),
        .lookup_valid(lookup_valid),
        .lookup_entry(lookup_entry),
        .lookup_next(lookup_next),
        .lookup_way_valid(lookup_way_valid),
        .lookup_way(lookup_way),
        .lookup_response(lookup_response),
        .victim_valid(victim_valid),
        .victim_key(victim_key),
        .victim_way(victim_way),
        .victim_tail(victim_tail),
        .victim_index(victim_index),
        .victim_gen(victim_gen),
        .convert_valid(convert_valid),
        .convert_entry(convert_entry),
        .job_valid(job_valid),
        .job_clusters(job_clusters),
        .job_dies(job_dies),
        .job_overflow(job_overflow),
        .job_pointer_valid(job_pointer_valid),
        .job_pointers(job_pointers),
        .job_exclude(job_exclude),
        .job_local(job_local),
        .job_core(job_core),
        .job_die_onehot(job_die_onehot),
        .job_key(job_key),
        .job_entry(job_entry),
        .job_gen(job_gen),
        .job_victim(job_victim),
        .queue_space(queue_space),
        .err_ecc_single(err_ecc_single),
        .err_ecc_fine(err_ecc_fine),
        .err_ecc_coarse(err_ecc_coarse),
        .err_log(err_log)
    );

    dir_multicast u_multicast (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .slice(slice_number),
        .job_valid(job_valid),
        .job_clusters(job_clusters),
        .job_dies(job_dies),
        .job_overflow(job_overflow),
        .job_pointer_valid(job_pointer_valid),
        .job_pointers(job_pointers),
        .job_exclude(job_exclude),
        .job_local(job_local),
        .job_core(job_core),
        .job_die_onehot(job_die_onehot),
        .job_key(job_key),
        .job_entry(job_entry),
        .job_gen(job_gen),
        .job_victim(job_victim),
        .count_valid(count_valid),
        .count_entry(count_entry),
        .count_value(count_value),
        .queue_space(queue_space),
        .inv_credit(inv_credit),
        .inv_valid(inv_valid),
        .inv_flit_b0(inv_flit_b0),
        .inv_flit_b1(inv_flit_b1),
        .inv_flit_b2(inv_flit_b2),
        .inv_flit_b3(inv_flit_b3)
    );

    dir_completion #(
        .ACK_ENTRIES(ACK_ENTRIES)
    ) u_completion (
        .clk(clk),
        .rst_n(reset_n),
        .scan_en(scan_en),
        .slice(slice_number),
        .ack_push_valid(ack_push_valid),
        .ack_push_index(ack_push_index),
        .lookup_push_valid(lookup_push_valid),
        .lookup_push_index(lookup_push_index),
        .lookup_entry(lookup_entry),
        .head_index(cpl_index),
        .select(cpl_select),
        .response(cpl_response),
        .key(cpl_key),
        .requester(cpl_requester),
        .tag(cpl_tag),
        .gen(cpl_gen),
        .cpl_credit(cpl_credit),
        .cpl_valid(cpl_valid),
        .cpl_flit(cpl_flit)
    );

endmodule
