module config_receiver #(
  parameter int WIDTH = 28
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             req,
  input  logic [WIDTH-1:0] data,
  output logic             ack,
  output logic             config_valid,
  output logic [WIDTH-1:0] config_data,
  output logic [7:0]       number
);

  logic req_seen;
  logic req_seen_last;

  sync_cell u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_seen_last <= 1'b0;
      ack <= 1'b0;
      config_valid <= 1'b0;
    end else begin
      req_seen_last <= req_seen;
      ack <= req_seen;
      config_valid <= req_seen & ~req_seen_last;
    end
  end

  // the sender holds data from before req rises until ack is seen
  always_ff @(posedge clk) begin
    if (req_seen && !req_seen_last) begin
      config_data <= data;
    end
  end

  // number of the last configuration received, read by the register domain after its own reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      number <= 8'd0;
    end else if (req_seen && !req_seen_last) begin
      number <= data[7:0];
    end
  end

endmodule
