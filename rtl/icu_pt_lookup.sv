// One lane's pT table: SRAM read at the entry's word, then half and pT class select
module icu_pt_lookup (
    input  logic        clk,

    input  logic        load_ready,
    input  logic        table_ce,
    input  logic        table_we,
    input  logic [7:0]  table_address,
    input  logic [63:0] table_wdata,
    output logic [63:0] table_rdata,

    input  logic        lookup_enable,
    input  logic [7:0]  lookup_address,
    input  logic        entry_half,
    input  logic [1:0]  pt_class,

    output logic [4:0]  pt_code,
    output logic [2:0]  pt_quality
);

    // SRAM port, owned by the loader while load_ready is high
    logic       sram_ce;
    logic       sram_we;
    logic [7:0] sram_address;

    assign sram_ce = load_ready ? table_ce : lookup_enable;
    assign sram_we = load_ready & table_ce & table_we;
    assign sram_address = load_ready ? table_address : lookup_address;

    icu_sram_256x64 u_sram (
        .clk   (clk),
        .ce    (sram_ce),
        .we    (sram_we),
        .addr  (sram_address),
        .wdata (table_wdata),
        .rdata (table_rdata)
    );

    // Entry half and class field
    logic [31:0] entry;
    logic [7:0]  field;

    assign entry = entry_half ? table_rdata[63:32] : table_rdata[31:0];
    assign field = entry[8*pt_class +: 8];
    assign pt_code = field[4:0];
    assign pt_quality = field[7:5];

endmodule
