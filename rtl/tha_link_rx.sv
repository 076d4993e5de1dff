module tha_link_rx #(
  parameter bit CONFIG_LINK = 1'b0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        run,
  input  logic [31:0] fe_data,
  input  logic        fe_valid,
  output logic        fe_ready,
  output logic        link_wr_en,
  output logic [31:0] link_wr_data,
  input  logic [4:0]  link_level,
  output logic        config_wr_en,
  output logic [19:0] config_wr_data,
  input  logic [2:0]  config_level
);

  logic        ready;
  logic        transfer;
  logic        word_valid;
  logic [31:0] word;
  logic        config_word;
  logic        header_valid;
  logic [3:0]  address;
  logic [5:0]  link_need;
  logic [3:0]  config_need;
  logic        link_room;
  logic        config_room;

  assign fe_ready = ready & run;
  assign transfer = fe_valid & fe_ready;

  // input register
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= transfer;
    end
  end

  always_ff @(posedge clk) begin
    word <= fe_data;
  end

  // hits and markers to the link fifo
  assign config_word = word[31] & word[22];
  assign link_wr_en = word_valid & ~config_word;
  assign link_wr_data = word;

  // configuration packets
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      header_valid <= 1'b0;
      address <= '0;
    end else if (CONFIG_LINK && word_valid && config_word) begin
      if (word[21]) begin
        header_valid <= 1'b1;
        address <= word[3:0];
      end else begin
        header_valid <= 1'b0;
      end
    end
  end

  assign config_wr_en = CONFIG_LINK & word_valid & config_word & ~word[21] & header_valid;
  assign config_wr_data = {address, word[15:0]};

  // room for the registered word, the word taken now and one more
  assign link_need = {1'b0, link_level} + 6'(word_valid) + 6'(transfer) + 6'd1;
  assign config_need = {1'b0, config_level} + 4'(word_valid) + 4'(transfer) + 4'd1;
  assign link_room = link_need <= 6'd16;
  assign config_room = !CONFIG_LINK || config_need <= 4'd4;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ready <= 1'b0;
    end else begin
      ready <= run & link_room & config_room;
    end
  end

endmodule
