module dir_intake (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire        enable,
    input  wire        sweep_done,

    input  wire        req_valid,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [95:0] req_flit,
    /* verilator lint_on UNUSEDSIGNAL */
    output reg         req_credit,
    output reg         err_flit_drop,

    output wire        head_valid,
    output wire [31:0] head_key,
    output wire [1:0]  head_opcode,
    output wire [7:0]  head_requester,
    output wire [9:0]  head_tag,

    input  wire        match_any,
    input  wire        room_new,
    input  wire        room_replay,
    input  wire        slot_free,
    input  wire [6:0]  alloc_index,
    input  wire        alloc_gen,
    input  wire        replay_valid,
    input  wire [6:0]  replay_index,
    input  wire        replay_gen,
    input  wire [31:0] replay_key,
    input  wire [1:0]  replay_opcode,
    input  wire [7:0]  replay_requester,

    output wire        new_hold,
    output wire        new_lookup,
    output wire        replay_take,
    output wire        issue_valid,
    output wire [6:0]  issue_entry,
    output wire        issue_gen,
    output wire [31:0] issue_key,
    output wire [1:0]  issue_opcode,
    output wire [7:0]  issue_requester
);

    // credits held by the sender, and credits owed to it
    reg [2:0] credits_out;
    reg [2:0] credits_owed;

    wire accept = req_valid && (credits_out != 3'd0);
    wire drop = req_valid && (credits_out == 3'd0);

    // request buffer, written straight from the port; slot 0 is the head, so the match sees a register
    reg  [2:0]  occupancy;
    wire [51:0] incoming = {req_flit[53:36], req_flit[35:4], req_flit[1:0]};
    wire [51:0] slot_data [0:4];
    wire        pop;

    assign slot_data[4] = incoming;

    genvar s;
    generate
        for (s = 0; s < 4; s = s + 1) begin : g_slot
            wire       slot_clk;
            reg [51:0] data;
            wire [2:0] fill = pop ? occupancy - 3'd1 : occupancy;
            wire       load_incoming = accept && (fill == s);

            dir_clock_gate u_slot_gate (
                .clk(clk),
                .enable(accept | (occupancy > s)),
                .test_enable(scan_en),
                .gated_clk(slot_clk)
            );

            always @(posedge slot_clk) begin
                if (load_incoming)
                    data <= incoming;
                else if (pop)
                    data <= slot_data[s+1];
            end

            assign slot_data[s] = data;
        end
    endgenerate

    wire [51:0] head = slot_data[0];

    assign head_valid = (occupancy != 3'd0);
    assign head_opcode = head[1:0];
    assign head_key = head[33:2];
    assign head_requester = head[41:34];
    assign head_tag = head[51:42];

    // issue slot: replays go ahead of new requests, and a held request needs no read
    assign replay_take = replay_valid && slot_free && room_replay;
    assign new_hold = head_valid && match_any && room_new;
    assign new_lookup = head_valid && !match_any && room_new && slot_free && !replay_valid;
    assign pop = new_hold | new_lookup;

    assign issue_valid = new_lookup | replay_take;
    assign issue_entry = replay_take ? replay_index : alloc_index;
    assign issue_gen = replay_take ? replay_gen : alloc_gen;
    assign issue_key = replay_take ? replay_key : head_key;
    assign issue_opcode = replay_take ? replay_opcode : head_opcode;
    assign issue_requester = replay_take ? replay_requester : head_requester;

    always @(posedge clk) begin
        if (!rst_n) begin
            occupancy <= 3'd0;
        end else begin
            occupancy <= occupancy + {2'd0, accept} - {2'd0, pop};
        end
    end

    // credit return, four initial credits once the sweep is done and then one per request taken
    wire send_credit = sweep_done && enable && (credits_owed != 3'd0);

    always @(posedge clk) begin
        if (!rst_n) begin
            credits_out <= 3'd0;
            credits_owed <= 3'd4;
            req_credit <= 1'b0;
            err_flit_drop <= 1'b0;
        end else begin
            credits_out <= credits_out + {2'd0, send_credit} - {2'd0, accept};
            credits_owed <= credits_owed + {2'd0, pop} - {2'd0, send_credit};
            req_credit <= send_credit;
            err_flit_drop <= drop;
        end
    end

endmodule
