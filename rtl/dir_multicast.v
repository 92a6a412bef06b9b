module dir_multicast (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,
    input  wire [1:0]  slice,

    input  wire        job_valid,
    input  wire [15:0] job_clusters,
    input  wire [2:0]  job_dies,
    input  wire        job_overflow,
    input  wire [3:0]  job_pointer_valid,
    input  wire [23:0] job_pointers,
    input  wire        job_exclude,
    input  wire        job_local,
    input  wire [5:0]  job_core,
    input  wire [2:0]  job_die_onehot,
    input  wire [31:0] job_key,
    input  wire [6:0]  job_entry,
    input  wire        job_gen,
    input  wire        job_victim,
    output reg         count_valid,
    output reg  [6:0]  count_entry,
    output reg  [6:0]  count_value,

    output wire [2:0]  queue_space,

    input  wire [3:0]  inv_credit,
    output wire [3:0]  inv_valid,
    output wire [63:0] inv_flit_b0,
    output wire [63:0] inv_flit_b1,
    output wire [63:0] inv_flit_b2,
    output wire [63:0] inv_flit_b3
);

    localparam DEPTH = 4;

    // targets: named cores in pointer mode, all cores of each marked cluster in overflow mode
    reg [63:0] cores;
    integer p;
    integer c;
    always @(*) begin
        cores = 64'd0;
        if (job_overflow) begin
            for (c = 0; c < 16; c = c + 1)
                if (job_clusters[c])
                    cores[4*c +: 4] = 4'b1111;
        end else begin
            for (p = 0; p < 4; p = p + 1)
                if (job_pointer_valid[p])
                    cores = cores | (64'd1 << job_pointers[6*p +: 6]);
        end
        if (job_exclude && job_local)
            cores = cores & ~(64'd1 << job_core);
    end

    wire [2:0] dies = job_dies & ~((job_exclude && !job_local) ? job_die_onehot : 3'd0);

    // expected acknowledgments: a count per branch in cycle 5, their sum in cycle 6
    reg [4:0] branch_count [0:3];
    reg [1:0] die_count;
    integer t;
    integer g;
    always @(*) begin
        for (g = 0; g < 4; g = g + 1) begin
            branch_count[g] = 5'd0;
            for (t = 0; t < 16; t = t + 4)
                branch_count[g] = branch_count[g] + ({4'd0, cores[16*g+t]} + {4'd0, cores[16*g+t+1]})
                                                  + ({4'd0, cores[16*g+t+2]} + {4'd0, cores[16*g+t+3]});
        end
        die_count = {1'b0, dies[0]} + {1'b0, dies[1]} + {1'b0, dies[2]};
    end

    reg        count_pending;
    reg [6:0]  count_pending_entry;
    reg [19:0] count_parts;
    reg [1:0]  count_dies;
    wire       count_clk;

    dir_clock_gate u_count_gate (
        .clk(clk),
        .enable(job_valid),
        .test_enable(scan_en),
        .gated_clk(count_clk)
    );

    always @(posedge clk) begin
        if (!rst_n)
            count_pending <= 1'b0;
        else
            count_pending <= job_valid;
    end

    always @(posedge count_clk) begin
        count_pending_entry <= job_entry;
        count_parts <= {branch_count[3], branch_count[2], branch_count[1], branch_count[0]};
        count_dies <= die_count;
    end

    // the count reaches the table in cycle 6, before any acknowledgment can
    always @(*) begin
        count_valid = count_pending;
        count_entry = count_pending_entry;
        count_value = ({2'd0, count_parts[4:0]} + {2'd0, count_parts[9:5]})
                    + ({2'd0, count_parts[14:10]} + {2'd0, count_parts[19:15]}) + {5'd0, count_dies};
    end

    reg [1:0] fold;
    integer f;
    always @(*) begin
        fold = slice;
        for (f = 0; f < 12; f = f + 1)
            fold = fold ^ job_key[8 + 2*f +: 2];
    end

    wire [44:0] common = {slice, job_victim, job_gen, job_entry, job_key, fold};

    // branch queues
    wire [3*4-1:0] space_all;
    wire [64*4-1:0] flit_all;

    genvar b;
    generate
        for (b = 0; b < 4; b = b + 1) begin : g_branch
            wire [15:0] branch_cores = cores[16*b +: 16];
            wire [2:0]  branch_dies = (b == 0) ? dies : 3'd0;
            wire [63:0] packet = {common, branch_dies, branch_cores};
            wire        packet_valid = job_valid && ((branch_cores != 16'd0) || (branch_dies != 3'd0));

            reg        credit_q;
            reg [3:0]  credits;
            reg [2:0]  used;
            reg [1:0]  read_ptr;
            reg [1:0]  write_ptr;
            wire [63:0] queue [0:DEPTH-1];
            reg [63:0] flit;
            reg        valid;

            wire can_send = (credits != 4'd0);
            wire queued = (used != 3'd0);
            wire send = can_send && (queued || packet_valid);
            wire pop = can_send && queued;
            wire push = packet_valid && !(can_send && !queued);

            genvar q;
            for (q = 0; q < DEPTH; q = q + 1) begin : g_slot
                wire slot_clk;
                reg [63:0] data;

                dir_clock_gate u_slot_gate (
                    .clk(clk),
                    .enable(push && (write_ptr == q)),
                    .test_enable(scan_en),
                    .gated_clk(slot_clk)
                );

                always @(posedge slot_clk) begin
                    data <= packet;
                end

                assign queue[q] = data;
            end

            wire flit_clk;

            dir_clock_gate u_flit_gate (
                .clk(clk),
                .enable(send),
                .test_enable(scan_en),
                .gated_clk(flit_clk)
            );

            always @(posedge flit_clk) begin
                flit <= queued ? queue[read_ptr] : packet;
            end

            always @(posedge clk) begin
                if (!rst_n) begin
                    credit_q <= 1'b0;
                    credits <= 4'd0;
                    used <= 3'd0;
                    read_ptr <= 2'd0;
                    write_ptr <= 2'd0;
                    valid <= 1'b0;
                end else begin
                    credit_q <= inv_credit[b];
                    credits <= credits + {3'd0, credit_q} - {3'd0, send};
                    used <= used + {2'd0, push} - {2'd0, pop};
                    if (pop)
                        read_ptr <= read_ptr + 2'd1;
                    if (push)
                        write_ptr <= write_ptr + 2'd1;
                    valid <= send;
                end
            end

            assign space_all[3*b +: 3] = DEPTH[2:0] - used;
            assign flit_all[64*b +: 64] = flit;
            assign inv_valid[b] = valid;
        end
    endgenerate

    // the fullest queue sets the room left for lookups in flight
    reg [2:0] space_min;
    integer s;
    always @(*) begin
        space_min = DEPTH[2:0];
        for (s = 0; s < 4; s = s + 1)
            if (space_all[3*s +: 3] < space_min)
                space_min = space_all[3*s +: 3];
    end
    assign queue_space = space_min;

    assign inv_flit_b0 = flit_all[0 +: 64];
    assign inv_flit_b1 = flit_all[64 +: 64];
    assign inv_flit_b2 = flit_all[128 +: 64];
    assign inv_flit_b3 = flit_all[192 +: 64];

endmodule
