module dir_ecc_decode (
    input  wire [63:0] word,
    output wire [55:0] data,
    output wire        single_error,
    output wire        double_error
);

    function [447:0] columns;
        input integer unused;
        integer a;
        integer b;
        integer c;
        integer n;
        begin
            columns = 448'd0;
            n = 0;
            for (a = 0; a < 8; a = a + 1)
                for (b = a + 1; b < 8; b = b + 1)
                    for (c = b + 1; c < 8; c = c + 1) begin
                        columns[n*8 +: 8] = (8'd1 << a) | (8'd1 << b) | (8'd1 << c);
                        n = n + 1;
                    end
        end
    endfunction

    localparam [447:0] COLUMNS = columns(0);

    // each check bit covers 21 data bits; the 22 terms are summed as a tree of two-input XORs
    function [21:0] terms;
        input [63:0] value;
        input integer row;
        integer bit_index;
        integer n;
        begin
            terms = 22'd0;
            n = 0;
            for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1)
                if (COLUMNS[bit_index*8 + row]) begin
                    terms[n] = value[bit_index];
                    n = n + 1;
                end
            terms[21] = value[56 + row];
        end
    endfunction

    function parity;
        input [21:0] value;
        reg [10:0] level1;
        reg [5:0]  level2;
        reg [2:0]  level3;
        integer i;
        begin
            for (i = 0; i < 11; i = i + 1)
                level1[i] = value[2*i] ^ value[2*i+1];
            for (i = 0; i < 5; i = i + 1)
                level2[i] = level1[2*i] ^ level1[2*i+1];
            level2[5] = level1[10];
            for (i = 0; i < 3; i = i + 1)
                level3[i] = level2[2*i] ^ level2[2*i+1];
            parity = (level3[0] ^ level3[1]) ^ level3[2];
        end
    endfunction

    wire [7:0] syndrome;

    genvar r;
    generate
        for (r = 0; r < 8; r = r + 1) begin : g_syndrome
            assign syndrome[r] = parity(terms(word, r));
        end
    endgenerate

    reg [55:0] flip;
    integer bit_index;
    always @(*) begin
        for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1)
            flip[bit_index] = (syndrome == COLUMNS[bit_index*8 +: 8]);
    end

    // weight 1 is a check-bit error and weight 3 a data-bit error; every other nonzero weight is
    // uncorrectable
    wire [1:0] weight_low = {1'b0, syndrome[0]} + {1'b0, syndrome[1]} + {1'b0, syndrome[2]};
    wire [2:0] weight_mid = {1'b0, weight_low} + {2'd0, syndrome[3]} + {2'd0, syndrome[4]};
    wire [1:0] weight_high = {1'b0, syndrome[5]} + {1'b0, syndrome[6]} + {1'b0, syndrome[7]};
    wire [3:0] weight = {1'b0, weight_mid} + {2'd0, weight_high};

    assign data = word[55:0] ^ flip;
    assign single_error = (weight == 4'd1) || (weight == 4'd3);
    assign double_error = (weight != 4'd0) && !single_error;

endmodule
