// ============================================================================
// preload_store.sv : placeholder with the unit's ports
// ============================================================================

module preload_store (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sequence_busy,
  input  logic        load_image,
  input  logic        save_image,
  input  logic        ff_read_request,
  input  logic [5:0]  ff_read_address,
  input  logic        fb_read_request,
  input  logic [5:0]  fb_read_address,
  output logic [63:0] image_word,
  input  logic        ff_save_request,
  input  logic [5:0]  ff_save_address,
  input  logic [63:0] ff_save_word,
  input  logic        fb_save_request,
  input  logic [5:0]  fb_save_address,
  input  logic [63:0] fb_save_word,
  input  logic        header_save,
  input  logic [63:0] header_word,
  output logic [63:0] header_a,
  output logic [63:0] header_b,
  input  logic        mem_request,
  input  logic        mem_write,
  input  logic        mem_select,
  input  logic [5:0]  mem_address,
  input  logic [63:0] mem_write_data,
  output logic        mem_done,
  output logic [63:0] mem_read_data
);

  assign image_word = '0;
  assign header_a = '0;
  assign header_b = '0;
  assign mem_done = '0;
  assign mem_read_data = '0;

endmodule
