// Event ingress skid register with a registered ready

module urr_ingress #(
  parameter int WIDTH = 48
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             enable,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_pop
);

  logic             ready_q;
  logic             accept;
  logic             main_valid_q;
  logic             skid_valid_q;
  logic             main_valid_next;
  logic             skid_valid_next;
  logic             main_load;
  logic             skid_load;
  logic [WIDTH-1:0] main_data_q;
  logic [WIDTH-1:0] skid_data_q;

  assign accept = in_valid && ready_q;

  // The skid entry is free whenever ready is high, so an accepted event
  // goes to the main register when that empties and to the skid otherwise.
  always_comb begin
    main_valid_next = main_valid_q;
    skid_valid_next = skid_valid_q;
    main_load = 1'b0;
    skid_load = 1'b0;
    if (main_valid_q && !out_pop) begin
      if (accept) begin
        skid_load = 1'b1;
        skid_valid_next = 1'b1;
      end
    end else if (skid_valid_q) begin
      main_load = 1'b1;
      main_valid_next = 1'b1;
      skid_valid_next = 1'b0;
    end else begin
      main_load = accept;
      main_valid_next = accept;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      main_valid_q <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      ready_q <= enable && !skid_valid_next;
    end
  end

  // Data registers
  // Both load on in_valid in the same cycle, so they have no clock gate. A
  // gate would be clocked a whole gated branch ahead of its flops and leave
  // the port path short.
  always_ff @(posedge clk) begin
    if (main_load) begin
      main_data_q <= skid_valid_q ? skid_data_q : in_data;
    end
    if (skid_load) begin
      skid_data_q <= in_data;
    end
  end

  assign in_ready = ready_q;
  assign out_valid = main_valid_q;
  assign out_data = main_data_q;

endmodule
