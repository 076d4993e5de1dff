module tha_config (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             run,
  input  logic             scan_en,
  output logic             config_rd_en,
  input  logic [19:0]      config_rd_data,
  input  logic             config_rd_empty,
  output logic [15:0]      cut,
  output logic [3:0]       link_enable,
  output logic [3:0][11:0] time_offset
);

  localparam int REGISTERS = 6;

  logic                 write;
  logic [3:0]           address;
  logic [15:0]          value;
  logic [REGISTERS-1:0] select;
  logic [REGISTERS-1:0] register_clock;

  assign config_rd_en = run & ~config_rd_empty;
  assign write = config_rd_en;
  assign address = config_rd_data[19:16];
  assign value = config_rd_data[15:0];

  // The gates also open during reset, so the reset values are loaded on a
  // clock edge as well and a simulation that starts in reset sees them.
  for (genvar i = 0; i < REGISTERS; i++) begin : u_select
    assign select[i] = write && address == 4'(i);

    tha_clock_gate u_gate (
      .clk     (clk),
      .enable  (select[i] | ~rst_n),
      .scan_en (scan_en),
      .gclk    (register_clock[i])
    );
  end

  always_ff @(posedge register_clock[0] or negedge rst_n) begin
    if (!rst_n) begin
      cut <= 16'hffff;
    end else begin
      cut <= value;
    end
  end

  always_ff @(posedge register_clock[1] or negedge rst_n) begin
    if (!rst_n) begin
      link_enable <= 4'hf;
    end else begin
      link_enable <= value[3:0];
    end
  end

  for (genvar k = 0; k < 4; k++) begin : u_offset
    logic [11:0] offset;

    always_ff @(posedge register_clock[2+k] or negedge rst_n) begin
      if (!rst_n) begin
        offset <= '0;
      end else begin
        offset <= value[11:0];
      end
    end

    assign time_offset[k] = offset;
  end

endmodule
