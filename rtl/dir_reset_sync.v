module dir_reset_sync (
    input  wire clk,
    input  wire async_rst_n,
    output wire rst_n
);

    // both edges of the pin reset are taken through the synchronizer, so the
    // clock must run while the reset is asserted
    dir_synchronizer #(
        .WIDTH(1)
    ) u_sync (
        .clk(clk),
        .data_in(async_rst_n),
        .data_out(rst_n)
    );

endmodule
