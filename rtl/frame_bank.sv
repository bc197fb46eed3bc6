// Frame bank: one 128x64 register file with its write, read address and read-data registers.
module frame_bank (
  input  logic        clk,
  input  logic        rst,

  // WRITE
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,

  // READ
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic        write_enable_stage;
  logic [6:0]  write_address_stage;
  logic [63:0] write_data_stage;
  logic        read_enable_stage;
  logic [6:0]  read_address_stage;
  logic        read_returned;          // macro output holds a new word
  logic [63:0] ram_read_data;

  // WRITE AND ADDRESS REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      write_enable_stage <= 1'b0;
      write_address_stage <= '0;
      write_data_stage <= '0;
      read_enable_stage <= 1'b0;
      read_address_stage <= '0;
      read_returned <= 1'b0;
    end else begin
      write_enable_stage <= write_enable;
      write_address_stage <= write_address;
      write_data_stage <= write_data;
      read_enable_stage <= read_enable;
      read_address_stage <= read_address;
      read_returned <= read_enable_stage;
    end
  end

  // READ-DATA REGISTER
  // Loaded only after a read, so the register never takes the macro's output before its first
  // read, which is unknown in simulation.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_data <= '0;
    end else if (read_returned) begin
      read_data <= ram_read_data;
    end
  end

  // MACRO
  fakeregfile_128x64 u_ram (
    .rclk      (clk),
    .ren_in    (read_enable_stage),
    .raddr_in  (read_address_stage),
    .rdata_out (ram_read_data),
    .wclk      (clk),
    .wen_in    (write_enable_stage),
    .waddr_in  (write_address_stage),
    .wdata_in  (write_data_stage),
    .wmask_in  ({64{1'b1}})
  );

endmodule
