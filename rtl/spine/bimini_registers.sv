// Configuration, status and interrupt enable registers on clk
module bimini_registers (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access,
  input  logic        access_write,
  input  logic [9:0]  access_word,
  input  logic [23:0] access_wdata,
  output logic [23:0] read_data,

  input  logic        status_busy,
  input  logic        status_done,
  input  logic        status_error,
  output logic        start_write,
  output logic        clear_done,
  output logic        clear_error,
  output logic        done_enable,
  output logic        error_enable,

  output logic [6:0]  width_setting,
  output logic [7:0]  height_setting,
  output logic [7:0]  dmin_setting,
  output logic [7:0]  dmax_setting,
  output logic [7:0]  dstep_setting,
  output logic        init_setting
);

  // Word addresses
  localparam logic [9:0] CONTROL = 10'h000;
  localparam logic [9:0] STATUS = 10'h001;
  localparam logic [9:0] WIDTH = 10'h002;
  localparam logic [9:0] HEIGHT = 10'h003;
  localparam logic [9:0] DISPARITY = 10'h004;
  localparam logic [9:0] MODE = 10'h005;
  localparam logic [9:0] IRQ_ENABLE = 10'h006;

  logic write_strobe;

  assign write_strobe = access && access_write;
  assign start_write = write_strobe && access_word == CONTROL && access_wdata[0];
  assign clear_done = write_strobe && access_word == STATUS && access_wdata[1];
  assign clear_error = write_strobe && access_word == STATUS && access_wdata[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      width_setting <= 7'd120;
      height_setting <= 8'd90;
      dmin_setting <= 8'h00;
      dmax_setting <= 8'hFF;
      dstep_setting <= 8'h01;
      init_setting <= 1'b0;
      done_enable <= 1'b1;
      error_enable <= 1'b0;
    end else if (write_strobe) begin
      case (access_word)
        WIDTH: begin
          width_setting <= access_wdata[6:0];
        end
        HEIGHT: begin
          height_setting <= access_wdata[7:0];
        end
        DISPARITY: begin
          dmin_setting <= access_wdata[7:0];
          dmax_setting <= access_wdata[15:8];
          dstep_setting <= access_wdata[23:16];
        end
        MODE: begin
          init_setting <= access_wdata[0];
        end
        IRQ_ENABLE: begin
          done_enable <= access_wdata[0];
          error_enable <= access_wdata[1];
        end
        default: begin
        end
      endcase
    end
  end

  // Read back; CONTROL and addresses outside the map read zero
  always_comb begin
    case (access_word)
      STATUS: read_data = {21'd0, status_error, status_done, status_busy};
      WIDTH: read_data = {17'd0, width_setting};
      HEIGHT: read_data = {16'd0, height_setting};
      DISPARITY: read_data = {dstep_setting, dmax_setting, dmin_setting};
      MODE: read_data = {23'd0, init_setting};
      IRQ_ENABLE: read_data = {22'd0, error_enable, done_enable};
      default: read_data = 24'd0;
    endcase
  end

endmodule
