module mmrx_staging_arbiter #(
  parameter integer PROMISE = 7,
  parameter integer ANY_PROMISE = 0,
  parameter integer GAP = 8
) (
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] live,
  input  logic [7:0] bank,
  input  logic [7:0] waiting,

  output logic [7:0] promise_broken,
  output logic [7:0] fact_broken,
  output logic [1:0] pass_broken
);

  // Each link is only its request as the write path sees it. The tracker's dead flags are folded
  // into live, and the free list never runs empty, as in the split run.
  logic [7:0]      grant;
  logic [7:0][6:0] req_slot;

  for (genvar link = 0; link < 8; link++) begin : g_slot
    assign req_slot[link] = {6'd0, bank[link]};
  end

  mmrx_wrpath u_wrpath (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .req_valid    (live),
    .req_express  ('0),
    .req_last     ('0),
    .req_waiting  (waiting),
    .req_slot     (req_slot),
    .req_data     ('0),
    .req_mask     ('0),
    .grant        (grant),
    .ctx_cur_seg  ('0),
    .ctx_dead     ('0),
    .free_head    ('0),
    .free_ok      (1'b1),
    .gnt_valid    (),
    .gnt_ctx      (),
    .gnt_slot     (),
    .gnt_last     (),
    .nobuf_valid  (),
    .nobuf_ctx    (),
    .ovf_wr_valid (1'b0),
    .ovf_wr_row   ('0),
    .ovf_wr_data  ('0),
    .ram_wr_en    (),
    .ram_wr_row   (),
    .ram_wr_data  (),
    .ram_wr_mask  ()
  );

  // the link facts and the write path's promise, on the same monitor as the link run
  for (genvar link = 0; link < 8; link++) begin : g_link
    logic [1:0] gap_broken;

    mmrx_link_monitor #(
      .PROMISE     (PROMISE),
      .ANY_PROMISE (ANY_PROMISE),
      .GAP         (GAP)
    ) u_monitor (
      .clk            (clk),
      .rst_n          (rst_n),
      .live           (live[link]),
      .bank           (bank[link]),
      .waiting        (waiting[link]),
      .grant          (grant[link]),
      .promise_broken (promise_broken[link]),
      .gap_broken     (gap_broken)
    );

    assign fact_broken[link] = |gap_broken;
  end

  // links that have passed each urgent request during its present wait
  // An urgent request loses only to urgent requests of older links, and a link passes it at most
  // once, so its wait equals the number of links that passed it. These relations are asserted beside
  // the promise, so that the checker can use them at every step.
  logic order_cycle;

  always_comb begin
    order_cycle = 1'b0;
    for (int first = 0; first < 8; first++) begin
      for (int second = 0; second < 8; second++) begin
        for (int third = 0; third < 8; third++) begin
          if (u_wrpath.older[first][second] && u_wrpath.older[second][third] && u_wrpath.older[third][first]) begin
            order_cycle = 1'b1;
          end
        end
      end
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_bank
    logic [7:0] bank_broken;

    for (genvar link = 0; link < 8; link++) begin : g_wait
      logic       waits;
      logic [7:0] older_links;
      logic [7:0] passed;
      logic [3:0] passes;

      assign waits = u_wrpath.urgent_request[index][link] && !grant[link];

      for (genvar other = 0; other < 8; other++) begin : g_other
        assign older_links[other] = u_wrpath.older[other][link];
      end

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          passed <= '0;
        end else if (waits) begin
          passed <= passed | (grant & u_wrpath.urgent_request[index]);
        end else begin
          passed <= '0;
        end
      end

      always_comb begin
        passes = 4'd0;
        for (int other = 0; other < 8; other++) begin
          passes = passes + 4'(passed[other]);
        end
      end

      // a link that passed this request and is still older has not left its place since, and its
      // urgent grant on this bank came within this wait
      logic [7:0] pass_stale;

      for (genvar other = 0; other < 8; other++) begin : g_passer
        assign pass_stale[other] = passed[other] && older_links[other]
                                && ((g_link[other].u_monitor.g_bank[index].since_grant == 4'd0)
                                    || (g_link[other].u_monitor.g_bank[index].since_grant
                                        > g_link[link].u_monitor.g_bank[index].urgent_wait));
      end

      assign bank_broken[link] = (waits && !(|(u_wrpath.pick[index] & u_wrpath.urgent_request[index] & older_links)))
                              || (passes != g_link[link].u_monitor.g_bank[index].urgent_wait)
                              || (|pass_stale);
    end

    assign pass_broken[index] = (|bank_broken) || order_cycle;
  end

endmodule
