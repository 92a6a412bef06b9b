module apb_regs (
    input  wire        pclk,
    input  wire        presetn,
    input  wire        clk,
    input  wire        rst_n,
    input  wire        scan_en,

    input  wire        apb_psel,
    input  wire        apb_penable,
    input  wire        apb_pwrite,
    input  wire [11:0] apb_paddr,
    input  wire [31:0] apb_pwdata,
    output wire [31:0] apb_prdata,
    output wire        apb_pready,
    output wire        apb_pslverr,
    output wire        apb_irq,

    output wire        ready,
    output wire        cfg_enable,
    output wire [1:0]  cfg_die,

    input  wire [3:0]  err_ecc_single,
    input  wire [3:0]  err_ecc_fine,
    input  wire [3:0]  err_ecc_coarse,
    input  wire [43:0] err_log,
    input  wire [3:0]  err_ack_drop,
    input  wire [3:0]  err_flit_drop,
    input  wire [1:0]  queue_drop
);

    localparam [8:0] READY_CYCLES = 9'd272;

    localparam [9:0] INDEX_CONTROL = 10'd0;
    localparam [9:0] INDEX_STATUS = 10'd1;
    localparam [9:0] INDEX_IRQ_STATUS = 10'd2;
    localparam [9:0] INDEX_IRQ_ENABLE = 10'd3;
    localparam [9:0] INDEX_ECC_SINGLE = 10'd4;
    localparam [9:0] INDEX_ECC_FINE = 10'd5;
    localparam [9:0] INDEX_ECC_COARSE = 10'd6;
    localparam [9:0] INDEX_ACK_DROP = 10'd7;
    localparam [9:0] INDEX_FLIT_DROP = 10'd8;
    localparam [9:0] INDEX_ERROR_LOG = 10'd9;

    // pclk registers
    reg  [2:0]  control_q;
    reg         irq_status_q;
    reg         irq_enable_q;
    reg         irq_q;
    reg         pready_q;
    reg         pslverr_q;
    reg  [16:0] prdata_q;
    reg         cfg_request_q;
    reg  [2:0]  cfg_word_q;
    reg         cfg_pending_q;
    reg         ready_seen_q;
    reg         status_ack_q;
    reg         status_stale_q;
    reg  [95:0] status_q;

    // clk registers
    reg  [8:0]  ready_count_q;
    reg         ready_q;
    reg         cfg_ack_q;
    reg  [2:0]  control_main_q;
    reg         control_loaded_q;
    reg  [13:0] log_q;
    reg         status_request_q;
    reg  [95:0] status_hold_q;

    // crossings. The words cfg_word_q and status_hold_q cross without
    // synchronizers, because each is held from its toggle until the
    // acknowledgment returns and is sampled only after the synchronized toggle.
    wire cfg_request_sync;
    wire cfg_ack_sync;
    wire status_request_sync;
    wire status_ack_sync;
    wire ready_sync;

    dir_synchronizer #(.WIDTH(1)) u_cfg_request_sync (
        .clk(clk),
        .data_in(cfg_request_q),
        .data_out(cfg_request_sync)
    );

    dir_synchronizer #(.WIDTH(1)) u_cfg_ack_sync (
        .clk(pclk),
        .data_in(cfg_ack_q),
        .data_out(cfg_ack_sync)
    );

    dir_synchronizer #(.WIDTH(1)) u_status_request_sync (
        .clk(pclk),
        .data_in(status_request_q),
        .data_out(status_request_sync)
    );

    dir_synchronizer #(.WIDTH(1)) u_status_ack_sync (
        .clk(clk),
        .data_in(status_ack_q),
        .data_out(status_ack_sync)
    );

    dir_synchronizer #(.WIDTH(1)) u_ready_sync (
        .clk(pclk),
        .data_in(ready_q),
        .data_out(ready_sync)
    );

    // address decode
    wire [9:0] index = apb_paddr[11:2];
    wire       aligned = apb_paddr[1:0] == 2'd0;
    wire       known = aligned & (index <= INDEX_ERROR_LOG);
    wire       writable = (index == INDEX_CONTROL) | (index == INDEX_IRQ_STATUS) | (index == INDEX_IRQ_ENABLE);
    wire       access_error = ~known | (apb_pwrite & ~writable);
    wire       write_done = apb_psel & apb_penable & apb_pwrite & pready_q & ~access_error;
    wire       write_control = write_done & (index == INDEX_CONTROL);
    wire       write_irq_status = write_done & (index == INDEX_IRQ_STATUS);
    wire       write_irq_enable = write_done & (index == INDEX_IRQ_ENABLE);

    // read data
    reg [31:0] read_data;

    always @* begin
        case (index)
            INDEX_CONTROL: read_data = {28'd0, control_q[2:1], 1'b0, control_q[0]};
            INDEX_STATUS: read_data = {30'd0, status_q[1:0]};
            INDEX_IRQ_STATUS: read_data = {31'd0, irq_status_q};
            INDEX_IRQ_ENABLE: read_data = {31'd0, irq_enable_q};
            INDEX_ECC_SINGLE: read_data = {16'd0, status_q[17:2]};
            INDEX_ECC_FINE: read_data = {16'd0, status_q[33:18]};
            INDEX_ECC_COARSE: read_data = {16'd0, status_q[49:34]};
            INDEX_ACK_DROP: read_data = {16'd0, status_q[65:50]};
            INDEX_FLIT_DROP: read_data = {16'd0, status_q[81:66]};
            INDEX_ERROR_LOG: read_data = {status_q[95], 17'd0, status_q[94:93], 1'b0, status_q[92:82]};
            default: read_data = 32'd0;
        endcase
    end

    // apb response, registered in the setup phase for the access phase
    always @(posedge pclk) begin
        if (!presetn) begin
            pready_q <= 1'b0;
            pslverr_q <= 1'b0;
        end else begin
            pready_q <= 1'b1;
            pslverr_q <= apb_psel & access_error;
        end
    end

    wire prdata_clk;

    dir_clock_gate u_prdata_gate (
        .clk(pclk),
        .enable(apb_psel & ~apb_pwrite),
        .test_enable(scan_en),
        .gated_clk(prdata_clk)
    );

    // bits 30 to 16 read as 0 in every register and are not stored
    always @(posedge prdata_clk) begin
        prdata_q <= known ? {read_data[31], read_data[15:0]} : 17'd0;
    end

    // status words from the main domain. The main domain waits for an
    // acknowledgment through presetn, so the first word after it is from
    // before the reset; it is acknowledged and dropped, and the next is taken.
    wire status_capture = status_request_sync != status_ack_q;
    wire status_load = status_capture & ~status_stale_q;
    wire uncontained_rise = status_load & status_hold_q[1] & ~status_q[1];
    wire status_clk;

    dir_clock_gate u_status_gate (
        .clk(pclk),
        .enable(status_load | ~presetn),
        .test_enable(scan_en),
        .gated_clk(status_clk)
    );

    always @(posedge status_clk) begin
        if (!presetn) begin
            status_q <= 96'd0;
        end else begin
            status_q <= status_hold_q;
        end
    end

    // control, interrupt and configuration transfer
    wire ready_rise = ready_sync & ~ready_seen_q;
    wire cfg_start = cfg_pending_q & (cfg_request_q == cfg_ack_sync);

    // CONTROL and its transfer are reset only while the main domain is in
    // reset or in its sweep, so presetn alone leaves the main domain's
    // configuration as it was and no transfer is cut
    always @(posedge pclk) begin
        if (!presetn) begin
            irq_status_q <= 1'b0;
            irq_enable_q <= 1'b0;
            irq_q <= 1'b0;
            status_ack_q <= 1'b0;
            status_stale_q <= 1'b1;
            if (!ready_sync) begin
                control_q <= 3'd0;
                ready_seen_q <= 1'b0;
                cfg_pending_q <= 1'b1;
                cfg_request_q <= 1'b0;
                cfg_word_q <= 3'd0;
            end
        end else begin
            if (write_control) begin
                control_q <= {apb_pwdata[3:2], apb_pwdata[0]};
            end
            if (write_irq_enable) begin
                irq_enable_q <= apb_pwdata[0];
            end
            irq_status_q <= uncontained_rise | (irq_status_q & ~(write_irq_status & apb_pwdata[0]));
            irq_q <= irq_status_q & irq_enable_q;
            status_ack_q <= status_request_sync;
            if (status_capture) begin
                status_stale_q <= 1'b0;
            end
            ready_seen_q <= ready_sync;
            cfg_pending_q <= write_control | ready_rise | (cfg_pending_q & ~cfg_start);
            if (cfg_start) begin
                cfg_request_q <= ~cfg_request_q;
                cfg_word_q <= control_q;
            end
        end
    end

    wire unused_bits = ^{apb_pwdata[31:4], apb_pwdata[1], read_data[30:16]};

    assign apb_prdata = {prdata_q[16], 15'd0, prdata_q[15:0]};
    assign apb_pready = pready_q;
    assign apb_pslverr = pslverr_q;
    assign apb_irq = irq_q;

    // ready counter. The level rises 272 cycles after the synchronized reset
    // ends, which covers the slices' own reset stage and their 260-cycle sweep.
    wire ready_count_clk;

    dir_clock_gate u_ready_gate (
        .clk(clk),
        .enable(~ready_q | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(ready_count_clk)
    );

    always @(posedge ready_count_clk) begin
        if (!rst_n) begin
            ready_count_q <= 9'd0;
        end else begin
            ready_count_q <= ready_count_q + 9'd1;
        end
    end

    // main copy of CONTROL
    wire cfg_arrived = cfg_request_sync != cfg_ack_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            ready_q <= 1'b0;
            cfg_ack_q <= 1'b0;
            control_main_q <= 3'd0;
            control_loaded_q <= 1'b0;
        end else begin
            if (ready_count_q == READY_CYCLES - 9'd1) begin
                ready_q <= 1'b1;
            end
            cfg_ack_q <= cfg_request_sync;
            if (cfg_arrived) begin
                control_main_q <= cfg_word_q;
            end
            if (cfg_arrived && ready_q) begin
                control_loaded_q <= 1'b1;
            end
        end
    end

    assign ready = ready_q;
    assign cfg_enable = control_main_q[0];
    assign cfg_die = control_main_q[2:1];

    // error counters, saturating
    function [2:0] count_of;
        input [3:0] pulses;
        begin
            count_of = {2'd0, pulses[0]} + {2'd0, pulses[1]} + {2'd0, pulses[2]} + {2'd0, pulses[3]};
        end
    endfunction

    // error reports come from the far ends of the spine, so they are counted
    // and registered on arrival and added one cycle later
    wire [2:0]  queue_drop_count = {2'd0, queue_drop[0]} + {2'd0, queue_drop[1]};
    reg  [14:0] increment_q;
    reg  [3:0]  coarse_q;
    reg  [43:0] err_log_q;

    always @(posedge clk) begin
        if (!rst_n) begin
            increment_q <= 15'd0;
            coarse_q <= 4'd0;
        end else begin
            increment_q <= {
                count_of(err_flit_drop) + queue_drop_count,
                count_of(err_ack_drop),
                count_of(err_ecc_coarse),
                count_of(err_ecc_fine),
                count_of(err_ecc_single)
            };
            coarse_q <= err_ecc_coarse;
        end
    end

    always @(posedge clk) begin
        err_log_q <= err_log;
    end

    wire [79:0] counters;

    genvar counter;
    generate
        for (counter = 0; counter < 5; counter = counter + 1) begin : g_counter
            reg  [15:0] count_q;
            wire [2:0]  step = increment_q[3*counter +: 3];
            // a step is at most 6, so only a count within 8 of the top can
            // overflow, and the carry of the low three bits decides it
            wire        low_carry = ({1'b0, count_q[2:0]} + {1'b0, step}) > 4'd7;
            wire        saturate = (&count_q[15:3]) & low_carry;
            wire        count_clk;

            dir_clock_gate u_gate (
                .clk(clk),
                .enable((step != 3'd0) | ~rst_n),
                .test_enable(scan_en),
                .gated_clk(count_clk)
            );

            always @(posedge count_clk) begin
                if (!rst_n) begin
                    count_q <= 16'd0;
                end else begin
                    count_q <= saturate ? 16'hffff : count_q + {13'd0, step};
                end
            end

            assign counters[16*counter +: 16] = count_q;
        end
    endgenerate

    // error log, first coarse error since rst_n, lowest slice first
    reg  [1:0]  log_slice;
    reg  [10:0] log_entry;
    integer     source;

    always @* begin
        log_slice = 2'd0;
        log_entry = err_log_q[10:0];
        for (source = 3; source >= 0; source = source - 1) begin
            if (coarse_q[source]) begin
                log_slice = source[1:0];
                log_entry = err_log_q[11*source +: 11];
            end
        end
    end

    wire log_capture = ~log_q[13] & (coarse_q != 4'd0);
    wire log_clk;

    dir_clock_gate u_log_gate (
        .clk(clk),
        .enable(log_capture | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(log_clk)
    );

    always @(posedge log_clk) begin
        if (!rst_n) begin
            log_q <= 14'd0;
        end else begin
            log_q <= {1'b1, log_slice, log_entry};
        end
    end

    // status word towards pclk: error log, five counters, UNCONTAINED, READY
    wire        status_idle = status_request_q == status_ack_sync;
    // STATUS.READY also waits for the word that the rise of the ready level
    // brings, so it never shows a main copy older than the reset
    wire [95:0] status_word = {log_q, counters, log_q[13], ready_q & control_loaded_q};
    wire        status_hold_clk;

    always @(posedge clk) begin
        if (!rst_n) begin
            status_request_q <= 1'b0;
        end else if (status_idle) begin
            status_request_q <= ~status_request_q;
        end
    end

    dir_clock_gate u_status_hold_gate (
        .clk(clk),
        .enable(status_idle | ~rst_n),
        .test_enable(scan_en),
        .gated_clk(status_hold_clk)
    );

    // the held word is cleared with the counters, because the APB side can
    // take it once more right after rst_n
    always @(posedge status_hold_clk) begin
        if (!rst_n) begin
            status_hold_q <= 96'd0;
        end else begin
            status_hold_q <= status_word;
        end
    end

endmodule
