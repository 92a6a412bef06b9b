module dir_synchronizer #(
    parameter WIDTH = 1
) (
    input  wire             clk,
    input  wire [WIDTH-1:0] data_in,
    output wire [WIDTH-1:0] data_out
);

    reg [WIDTH-1:0] first_stage;
    reg [WIDTH-1:0] second_stage;

    always @(posedge clk) begin
        first_stage <= data_in;
        second_stage <= first_stage;
    end

    assign data_out = second_stage;

endmodule
