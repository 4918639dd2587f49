// ============================================================================
// link_bank.v
// Link bank: owner select, SRAM, successor capture
// ============================================================================

module link_bank (
    input          clk,
    input          rst_n,
    input  [3:0]   slot,
    input  [7:0]   reader_enable,
    input  [7:0]   reader_upper,
    input  [63:0]  reader_cell,
    input  [7:0]   entry_pending,
    input  [63:0]  entry_tag,
    input  [127:0] entry_data,
    input  [3:0]   writer_parity,
    output [7:0]   entry_written,
    output [7:0]   successor
);

    wire        memory_enable;
    wire        write_enable;
    wire        read_enable;
    wire [7:0]  address;
    wire [15:0] write_data;
    wire [15:0] macro_data;

    // Served as a ninth bank, 13 slots after the phase
    bank_select #(
        .WIDTH  (16),
        .OFFSET (13)
    ) u_select (
        .clk           (clk),
        .rst_n         (rst_n),
        .slot          (slot),
        .reader_enable (reader_enable),
        .reader_upper  (reader_upper),
        .reader_cell   (reader_cell),
        .entry_pending (entry_pending),
        .entry_tag     (entry_tag),
        .entry_data    (entry_data),
        .writer_parity (writer_parity),
        .entry_written (entry_written),
        .memory_enable (memory_enable),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .address       (address),
        .write_data    (write_data)
    );

    sram_256x16 u_memory (
        .clk           (clk),
        .memory_enable (memory_enable),
        .write_enable  (write_enable),
        .read_enable   (read_enable),
        .address       (address),
        .write_data    (write_data),
        .read_data     (macro_data)
    );

    // Capture at the macro pins, successor field only
    reg [7:0] capture;

    always @(posedge clk)
        capture <= macro_data[7:0];

    assign successor = capture;

endmodule
