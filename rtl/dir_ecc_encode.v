module dir_ecc_encode (
    input  wire [55:0] data,
    output wire [63:0] word
);

    // every data column of the check matrix is one of the 56 weight-3 bytes, taken in order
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

    reg [7:0] check;
    integer bit_index;
    integer row;

    always @(*) begin
        check = 8'd0;
        for (row = 0; row < 8; row = row + 1)
            for (bit_index = 0; bit_index < 56; bit_index = bit_index + 1)
                if (COLUMNS[bit_index*8 + row])
                    check[row] = check[row] ^ data[bit_index];
    end

    assign word = {check, data};

endmodule
