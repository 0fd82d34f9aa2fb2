module lane_read (
  input  logic        clk_core,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  output logic        read_enable,
  output logic [6:0]  read_address,
  input  logic [63:0] read_data
);

  logic read_done;

  // port registers
  always_ff @(posedge clk_core) begin
    read_enable <= rd_en;
    read_address <= rd_addr;
  end

  // output register, loaded one cycle after each read
  always_ff @(posedge clk_core)
    read_done <= read_enable;

  always_ff @(posedge clk_core)
    if (read_done)
      rd_data <= read_data;

endmodule
