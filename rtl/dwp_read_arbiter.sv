// Read request port: mesh fetch first, then the miss queue, into one registered request
module dwp_read_arbiter (
  input  logic        clk,
  input  logic        rst_n,

  // mesh fetch, tag 8
  input  logic        mesh_req_valid,
  output logic        mesh_req_ready,
  input  logic [31:0] mesh_req_addr,

  // miss queue, tags 0 to 7
  input  logic        mq_req_valid,
  output logic        mq_req_ready,
  input  logic [31:0] mq_req_addr,
  input  logic [2:0]  mq_req_tag,

  // port
  output logic        rdreq_valid,
  input  logic        rdreq_ready,
  output logic [31:0] rdreq_addr,
  output logic [3:0]  rdreq_tag
);

  logic load;

  // The ready pin reaches only rdreq_valid, and a new request loads only while it is low.
  assign mesh_req_ready = ~rdreq_valid;
  assign mq_req_ready   = ~rdreq_valid & ~mesh_req_valid;
  assign load           = ~rdreq_valid & (mesh_req_valid | mq_req_valid);

  always_ff @(posedge clk) begin
    if (!rst_n)
      rdreq_valid <= 1'b0;
    else
      rdreq_valid <= load | (rdreq_valid & ~rdreq_ready);
  end

  always_ff @(posedge clk) begin
    if (load) begin
      rdreq_addr <= mesh_req_valid ? mesh_req_addr : mq_req_addr;
      rdreq_tag  <= mesh_req_valid ? 4'd8 : {1'b0, mq_req_tag};
    end
  end

endmodule
