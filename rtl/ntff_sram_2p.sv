// Two-port SRAM: port A reads, port B writes, BIST ports muxed inside the macro
module ntff_sram_2p #(
  parameter  int DEPTH  = 1024,
  localparam int ADDR_W = $clog2(DEPTH)
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              bist_mode,
  input  logic              read_en,
  input  logic [ADDR_W-1:0] read_addr,
  output logic [31:0]       read_data,
  input  logic              write_en,
  input  logic [ADDR_W-1:0] write_addr,
  input  logic [31:0]       write_data,
  input  logic              bist_read_en,
  input  logic [ADDR_W-1:0] bist_read_addr,
  input  logic              bist_write_en,
  input  logic [ADDR_W-1:0] bist_write_addr,
  input  logic [31:0]       bist_write_data
);

  // BIST select changes
  // The datasheet wants every enable low on the edges on both sides of a change of
  // *_BIST_EN. We drive *_BIST_EN from a register and blank the enables while the
  // raw mode differs from it, and for one more cycle.
  // The register has no reset: the core reset drops the engine's and the ports' enables
  // at any time in a cycle, so *_BIST_EN must not change with it. It follows the static
  // mode on every edge, in reset too.
  logic bist_enable;
  logic bist_changed;
  logic blank;

  always_ff @(posedge clk) begin
    bist_enable <= bist_mode;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_changed <= 1'b0;
    end else begin
      bist_changed <= bist_mode ^ bist_enable;
    end
  end

  assign blank = (bist_mode ^ bist_enable) | bist_changed;

  // gated enables
  logic read_active;
  logic write_active;
  logic bist_read_active;
  logic bist_write_active;

  assign read_active = read_en & ~blank;
  assign write_active = write_en & ~blank;
  assign bist_read_active = bist_read_en & ~blank;
  assign bist_write_active = bist_write_en & ~blank;

  // macro
  if (DEPTH == 1024) begin : g_1024
    RM_IHPSG13_2P_1024x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (read_active),
      .A_WEN      (1'b0),
      .A_REN      (read_active),
      .A_ADDR     (read_addr),
      .A_DIN      (32'd0),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_enable),
      .A_BIST_MEN (bist_read_active),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (bist_read_active),
      .A_BIST_ADDR(bist_read_addr),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  ({32{1'b1}}),
      .B_CLK      (clk),
      .B_MEN      (write_active),
      .B_WEN      (write_active),
      .B_REN      (1'b0),
      .B_ADDR     (write_addr),
      .B_DIN      (write_data),
      .B_DLY      (1'b1),
      .B_DOUT     (),
      .B_BM       ({32{1'b1}}),
      .B_BIST_CLK (clk),
      .B_BIST_EN  (bist_enable),
      .B_BIST_MEN (bist_write_active),
      .B_BIST_WEN (bist_write_active),
      .B_BIST_REN (1'b0),
      .B_BIST_ADDR(bist_write_addr),
      .B_BIST_DIN (bist_write_data),
      .B_BIST_BM  ({32{1'b1}})
    );
  end else if (DEPTH == 256) begin : g_256
    RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
      .A_CLK      (clk),
      .A_MEN      (read_active),
      .A_WEN      (1'b0),
      .A_REN      (read_active),
      .A_ADDR     (read_addr),
      .A_DIN      (32'd0),
      .A_DLY      (1'b1),
      .A_DOUT     (read_data),
      .A_BM       ({32{1'b1}}),
      .A_BIST_CLK (clk),
      .A_BIST_EN  (bist_enable),
      .A_BIST_MEN (bist_read_active),
      .A_BIST_WEN (1'b0),
      .A_BIST_REN (bist_read_active),
      .A_BIST_ADDR(bist_read_addr),
      .A_BIST_DIN (32'd0),
      .A_BIST_BM  ({32{1'b1}}),
      .B_CLK      (clk),
      .B_MEN      (write_active),
      .B_WEN      (write_active),
      .B_REN      (1'b0),
      .B_ADDR     (write_addr),
      .B_DIN      (write_data),
      .B_DLY      (1'b1),
      .B_DOUT     (),
      .B_BM       ({32{1'b1}}),
      .B_BIST_CLK (clk),
      .B_BIST_EN  (bist_enable),
      .B_BIST_MEN (bist_write_active),
      .B_BIST_WEN (bist_write_active),
      .B_BIST_REN (1'b0),
      .B_BIST_ADDR(bist_write_addr),
      .B_BIST_DIN (bist_write_data),
      .B_BIST_BM  ({32{1'b1}})
    );
  end else begin : g_unsupported
    // There is no macro of this depth, so elaboration stops on the missing module.
    ntff_sram_2p_depth_not_available u_macro ();
  end

endmodule
