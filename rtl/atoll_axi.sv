module atoll_axi (
  input  logic clk,
  input  logic rst,
  input  logic close,
  input  logic core_ready,
  input  logic irq,
  input  logic [15:0] axi_awaddr,
  input  logic [2:0] axi_awprot,
  input  logic axi_awvalid,
  output logic axi_awready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0] axi_wstrb,
  input  logic axi_wvalid,
  output logic axi_wready,
  output logic [1:0] axi_bresp,
  output logic axi_bvalid,
  input  logic axi_bready,
  input  logic [15:0] axi_araddr,
  input  logic [2:0] axi_arprot,
  input  logic axi_arvalid,
  output logic axi_arready,
  output logic [31:0] axi_rdata,
  output logic [1:0] axi_rresp,
  output logic axi_rvalid,
  input  logic axi_rready,
  output logic axi_irq,
  output logic request_valid,
  output logic request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0] request_strobe,
  input  logic response_valid,
  input  logic [31:0] response_data,
  input  logic response_error
);
  assign axi_awready = 1'b0;
  assign axi_wready = 1'b0;
  assign axi_bresp = '0;
  assign axi_bvalid = 1'b0;
  assign axi_arready = 1'b0;
  assign axi_rdata = '0;
  assign axi_rresp = '0;
  assign axi_rvalid = 1'b0;
  assign axi_irq = 1'b0;
  assign request_valid = 1'b0;
  assign request_write = 1'b0;
  assign request_address = '0;
  assign request_data = '0;
  assign request_strobe = '0;
endmodule
