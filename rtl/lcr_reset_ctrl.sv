// Reset control of one level
module lcr_reset_ctrl (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic ring_rst_n,
  input  logic test_mode,
  output logic main_reset,
  output logic ring_reset,
  output logic main_reset_ring,
  output logic ring_reset_main
);

  logic main_sync_n;
  logic ring_sync_n;
  logic main_delay;
  logic ring_delay;
  logic main_on_ring_sync_n;
  logic ring_on_main_sync_n;
  logic main_on_ring_delay;
  logic ring_on_main_delay;

  // Synchronize each reset on its own clock
  lcr_reset_sync u_main_sync (
    .clk          (clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (main_sync_n)
  );

  lcr_reset_sync u_ring_sync (
    .clk          (ring_clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (ring_sync_n)
  );

  // Delay by two plain flops so that assertion is synchronous too
  always_ff @(posedge clk) begin
    main_delay <= ~main_sync_n;
    main_reset <= main_delay;
  end

  always_ff @(posedge ring_clk) begin
    ring_delay <= ~ring_sync_n;
    ring_reset <= ring_delay;
  end

  // Synchronize each reset into the other domain
  lcr_reset_sync u_main_on_ring_sync (
    .clk          (ring_clk),
    .reset_n      (rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (main_on_ring_sync_n)
  );

  lcr_reset_sync u_ring_on_main_sync (
    .clk          (clk),
    .reset_n      (ring_rst_n),
    .test_mode    (test_mode),
    .reset_n_sync (ring_on_main_sync_n)
  );

  always_ff @(posedge ring_clk) begin
    main_on_ring_delay <= ~main_on_ring_sync_n;
    main_reset_ring <= main_on_ring_delay;
  end

  always_ff @(posedge clk) begin
    ring_on_main_delay <= ~ring_on_main_sync_n;
    ring_reset_main <= ring_on_main_delay;
  end

endmodule
