// ============================================================================
// context_bank_read_proof.sv  Proof harness for bank 1's SRAM A reads
// ============================================================================
module context_bank_read_proof (
  input logic        clk,
  input logic        rst,
  input logic        q_valid,
  input logic [1:0]  q_kind,
  input logic [8:0]  q_row,
  input logic [7:0]  q_tag,
  input logic [39:0] q_a,
  input logic [39:0] q_b,
  input logic        fetch_valid,
  input logic [8:0]  fetch_row,
  input logic        reg_req,
  input logic        reg_clear,
  input logic [8:0]  reg_row,
  input logic [2:0]  reg_field,
  input logic        alloc_grant,
  input logic [7:0]  watch_address
);

  context_bank #(
    .NUM_BANKS (2),
    .BANK      (1)
  ) dut (
    .clk            (clk),
    .rst            (rst),
    .test_enable    (1'b0),
    .sweep_busy     (),
    .q_valid        (q_valid),
    .q_kind         (q_kind),
    .q_row          (q_row),
    .q_tag          (q_tag),
    .q_a            (q_a),
    .q_b            (q_b),
    .q_pop          (),
    .fetch_valid    (fetch_valid),
    .fetch_row      (fetch_row),
    .fetch_ack      (),
    .mark_valid     (),
    .mark_row       (),
    .reg_req        (reg_req),
    .reg_clear      (reg_clear),
    .reg_row        (reg_row),
    .reg_field      (reg_field),
    .reg_done       (),
    .reg_rdata      (),
    .alloc_req      (),
    .alloc_row      (),
    .alloc_next_row (),
    .alloc_t1       (),
    .alloc_t2       (),
    .alloc_tag      (),
    .alloc_grant    (alloc_grant),
    .result_valid   (),
    .result_data    (),
    .tag_mismatch   (),
    .negative_delay ()
  );

  // SRAM A of the odd rows
  wire       sram_enable  = dut.g_sram[1].u_sram_a.enable;
  wire       sram_write   = dut.g_sram[1].u_sram_a.write;
  wire [7:0] sram_address = dut.g_sram[1].u_sram_a.address;

  // Stage D row sources
  wire row_taken    = dut.d_valid;
  wire from_sram    = dut.d_source[1];
  wire from_forward = dut.d_source[2];

  // Watched address, free but constant
  logic [7:0] watch_address_last;
  logic       started = 1'b0;

  always_ff @(posedge clk) begin
    watch_address_last <= watch_address;
    started            <= 1'b1;
  end

  always_comb begin
    if (started) assume (watch_address == watch_address_last);
  end

  // Watched row history
  // With the write enable stuck at 1, every read also writes the row, so a
  // read that follows a read of the same row returns other data. The read
  // data of the cycle after an access is flagged when that access followed
  // a read.
  logic last_access_read = 1'b0;
  logic data_after_read  = 1'b0;
  logic data_from_row    = 1'b0;

  always_ff @(posedge clk) begin
    if (sram_enable && sram_address == watch_address) begin
      last_access_read <= ~sram_write;
      data_after_read  <= last_access_read;
      data_from_row    <= 1'b1;
    end else begin
      data_after_read  <= 1'b0;
      data_from_row    <= 1'b0;
    end
  end

`ifdef RESET_START
  always_comb begin
    if (!started) assume (rst);
  end
`endif

  // The two checks below must fail. They show that the watched row's data
  // is taken, and that a read after a read does occur with the forwarded
  // row taken instead.
`ifdef MUST_FAIL_ROW_USED
  always_comb begin
    assert (!(row_taken && from_sram && data_from_row));
  end
`elsif MUST_FAIL_FORWARDED
  always_comb begin
    assert (!(row_taken && from_forward && data_after_read));
  end
`else
  always_comb begin
    assert (!(row_taken && from_sram && data_after_read));
  end
`endif

endmodule
