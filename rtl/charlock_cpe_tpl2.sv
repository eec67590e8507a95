// Charlock-CPE with the template store in two 1024x64 SRAMs. It is charlock_cpe compiled with CPE_TPL2
// defined, which selects that store, its two-cycle reads, its self-test and its ID.
`default_nettype none

module charlock_cpe_tpl2 (
  input  wire logic        clk,
  input  wire logic        rst_n,
  input  wire logic        pclk,
  input  wire logic        presetn,

  input  wire logic [63:0] s_axis_tdata,
  input  wire logic        s_axis_tvalid,
  input  wire logic        s_axis_tuser,
  input  wire logic        s_axis_tlast,
  output logic             s_axis_tready,

  output logic      [31:0] m_axis_tdata,
  output logic             m_axis_tvalid,
  output logic             m_axis_tlast,
  input  wire logic        m_axis_tready,
  output logic             line_sync,

  input  wire logic [11:0] apb_paddr,
  input  wire logic        apb_psel,
  input  wire logic        apb_penable,
  input  wire logic        apb_pwrite,
  input  wire logic [31:0] apb_pwdata,
  output logic      [31:0] apb_prdata,
  output logic             apb_pready,
  output logic             apb_pslverr,

  input  wire logic        scan_en,
  input  wire logic        test_mode,
  input  wire logic [7:0]  scan_in,
  output logic      [7:0]  scan_out
);

  charlock_cpe u_cpe (
    .clk           (clk),
    .rst_n         (rst_n),
    .pclk          (pclk),
    .presetn       (presetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tuser  (s_axis_tuser),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tready (s_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tready (m_axis_tready),
    .line_sync     (line_sync),
    .apb_paddr     (apb_paddr),
    .apb_psel      (apb_psel),
    .apb_penable   (apb_penable),
    .apb_pwrite    (apb_pwrite),
    .apb_pwdata    (apb_pwdata),
    .apb_prdata    (apb_prdata),
    .apb_pready    (apb_pready),
    .apb_pslverr   (apb_pslverr),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

endmodule

`default_nettype wire
