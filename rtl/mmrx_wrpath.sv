module mmrx_wrpath
  import mmrx_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic                           scan_en,

  input  logic [LINKS-1:0]               req_valid,
  input  logic [LINKS-1:0]               req_express,
  input  logic [LINKS-1:0]               req_last,
  input  logic [LINKS-1:0]               req_waiting,
  input  logic [LINKS-1:0][SLOT_W-1:0]   req_slot,
  input  logic [LINKS-1:0][127:0]        req_data,
  input  logic [LINKS-1:0][15:0]         req_mask,
  output logic [LINKS-1:0]               grant,

  input  logic [CONTEXTS-1:0][SEG_W-1:0] ctx_cur_seg,
  input  logic [CONTEXTS-1:0]            ctx_dead,
  input  logic [SEG_W-1:0]               free_head,
  input  logic                           free_ok,
  output logic [1:0]                     gnt_valid,
  output logic [1:0][3:0]                gnt_ctx,
  output logic [1:0][SLOT_W-1:0]         gnt_slot,
  output logic [1:0]                     gnt_last,
  output logic                           nobuf_valid,
  output logic [3:0]                     nobuf_ctx,

  input  logic                           ovf_wr_valid,
  input  logic [ROW_W-1:0]               ovf_wr_row,
  input  logic [127:0]                   ovf_wr_data,

  output logic [1:0]                     ram_wr_en,
  output logic [1:0][ROW_W-1:0]          ram_wr_row,
  output logic [1:0][127:0]              ram_wr_data,
  output logic [1:0][15:0]               ram_wr_mask
);

  function automatic logic [2:0] encode(input logic [LINKS-1:0] onehot);
    logic [2:0] index;
    index = '0;
    for (int i = 0; i < LINKS; i++) begin
      if (onehot[i]) begin
        index = index | 3'(i);
      end
    end
    return index;
  endfunction

  // unit clock
  logic unit_enable;
  logic gclk;

  // the clock also runs while the reset is low, so that a reset asserted from time zero applies
  assign unit_enable = !rst_n | (|req_valid) | ovf_wr_valid | (|ram_wr_en);

  mmrx_clock_gate u_gate (
    .clk     (clk),
    .enable  (unit_enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

  // requests by bank
  logic [LINKS-1:0] live;
  logic [LINKS-1:0] bank1_live;
  logic [1:0][LINKS-1:0] bank_request;
  logic ovf_take;

  for (genvar link = 0; link < LINKS; link++) begin : g_request
    assign live[link] = req_valid[link] & !ctx_dead[{3'(link), req_express[link]}];
    assign bank1_live[link] = live[link] & req_slot[link][0];
    assign bank_request[0][link] = live[link] & !req_slot[link][0];
    assign bank_request[1][link] = bank1_live[link] & !ovf_take;
  end

  // arbitration by backlog age
  // older[i][j]: link i has waited longer than link j, a total order kept in the upper triangle
  logic [LINKS-1:0][LINKS-1:0] older;
  logic [LINKS-1:0] urgent;
  logic [1:0][LINKS-1:0] urgent_request;
  logic [1:0][LINKS-1:0] candidate;
  logic [1:0][LINKS-1:0] pick;
  logic [1:0][2:0] winner;
  logic [1:0] contender;

  // A line with another line of its link ready behind it goes ahead of other lines on its bank,
  // because that link loses a line within a few cycles. Among those, or among all lines when none
  // is waiting, the link whose backlog began first wins. A link keeps its place while it asks and
  // is not served, or is served with another line ready behind it, so that the next line of a link
  // that has just waited on one bank does not wait again behind younger lines on the other; round
  // robin on each bank let such a link wait 7 cycles on each in turn.
  assign urgent = req_waiting;

  // The overflow descriptor line takes bank 1 only when no link asks for it, because a frame's
  // lines have a deadline and the line does not. The tracker holds it until then.
  assign ovf_take = ovf_wr_valid & !(|bank1_live);

  for (genvar bank = 0; bank < 2; bank++) begin : g_arbiter
    assign urgent_request[bank] = bank_request[bank] & urgent;
    assign candidate[bank] = (|urgent_request[bank]) ? urgent_request[bank] : bank_request[bank];
    for (genvar link = 0; link < LINKS; link++) begin : g_pick
      assign pick[bank][link] = candidate[bank][link] & &(~candidate[bank] | older[link] | (LINKS'(1) << link));
    end
    assign winner[bank] = encode(pick[bank]);
    assign contender[bank] = |bank_request[bank];
    assign gnt_ctx[bank] = {winner[bank], req_express[winner[bank]]};
    assign gnt_slot[bank] = req_slot[winner[bank]];
    assign gnt_last[bank] = req_last[winner[bank]];
  end

  // backlog order after this cycle: links that keep their place, then idle links, then links
  // served and left with nothing behind, each group in its present order
  logic [LINKS-1:0] keep;
  logic [LINKS-1:0] served;
  logic [LINKS-1:0][1:0] group;

  for (genvar link = 0; link < LINKS; link++) begin : g_group
    assign keep[link] = live[link] & (!grant[link] | req_waiting[link]);
    assign served[link] = live[link] & grant[link] & !req_waiting[link];
    assign group[link] = keep[link] ? 2'd2 : (served[link] ? 2'd0 : 2'd1);
  end

  // one register per pair of links, i below j, set while link i is the older
  for (genvar i = 0; i < LINKS; i++) begin : g_order
    assign older[i][i] = 1'b0;
    for (genvar j = i + 1; j < LINKS; j++) begin : g_pair
      logic i_older;

      always_ff @(posedge gclk or negedge rst_n) begin
        if (!rst_n) begin
          i_older <= 1'b1;
        end else begin
          i_older <= (group[i] > group[j]) | ((group[i] == group[j]) & i_older);
        end
      end

      assign older[i][j] = i_older;
      assign older[j][i] = ~i_older;
    end
  end

  // segment allocation on bank 0
  logic new_segment;
  logic [1:0][SEG_W-1:0] segment;

  assign new_segment = gnt_slot[0][2:0] == 3'd0;
  assign gnt_valid[0] = contender[0] & (free_ok | !new_segment);
  assign gnt_valid[1] = contender[1];
  assign nobuf_valid = contender[0] & new_segment & !free_ok;
  assign nobuf_ctx = gnt_ctx[0];
  assign segment[0] = new_segment ? free_head : ctx_cur_seg[gnt_ctx[0]];
  assign segment[1] = ctx_cur_seg[gnt_ctx[1]];

  assign grant = ({LINKS{gnt_valid[0]}} & pick[0]) | ({LINKS{gnt_valid[1]}} & pick[1]);

  // write registers
  logic bank1_load;

  assign bank1_load = gnt_valid[1] | ovf_take;

  always_ff @(posedge gclk or negedge rst_n) begin
    if (!rst_n) begin
      ram_wr_en <= '0;
    end else begin
      ram_wr_en[0] <= gnt_valid[0];
      ram_wr_en[1] <= bank1_load;
    end
  end

  // line registers
  logic [1:0]             line_load;
  logic [1:0][ROW_W-1:0]  row_next;
  logic [1:0][127:0]      data_next;
  logic [1:0][15:0]       mask_next;

  assign line_load = {bank1_load, gnt_valid[0]};
  assign row_next[0] = {segment[0], gnt_slot[0][2:1]};
  assign row_next[1] = ovf_take ? ovf_wr_row : {segment[1], gnt_slot[1][2:1]};
  assign data_next[0] = req_data[winner[0]];
  assign data_next[1] = ovf_take ? ovf_wr_data : req_data[winner[1]];
  assign mask_next[0] = req_mask[winner[0]];
  assign mask_next[1] = req_mask[winner[1]] | {16{ovf_take}};

  // line registers behind leaf gates
  for (genvar bank = 0; bank < 2; bank++) begin : g_line
    logic               line_clock;
    logic [ROW_W-1:0]   row;
    logic [127:0]       data;
    logic [15:0]        mask;

    mmrx_clock_gate u_line_gate (
      .clk     (gclk),
      .enable  (line_load[bank]),
      .scan_en (scan_en),
      .gclk    (line_clock)
    );

    always_ff @(posedge line_clock) begin
      row <= row_next[bank];
      data <= data_next[bank];
      mask <= mask_next[bank];
    end

    assign ram_wr_row[bank] = row;
    assign ram_wr_data[bank] = data;
    assign ram_wr_mask[bank] = mask;
  end

  // invariants
  for (genvar bank = 0; bank < 2; bank++) begin : g_check
    // the backlog order is total, so exactly one link wins a bank that is asked for
    assert property (@(posedge clk) disable iff (!rst_n) $onehot0(pick[bank]) && (contender[bank] == |pick[bank]));
    assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[bank] |-> !ctx_dead[gnt_ctx[bank]]);
    assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[bank] |-> req_valid[winner[bank]]);
    assert property (@(posedge clk) disable iff (!rst_n) gnt_valid[bank] |-> (req_slot[winner[bank]][0] == 1'(bank)));
  end

  assert property (@(posedge clk) disable iff (!rst_n) !(gnt_valid[1] && ovf_take));
  assert property (@(posedge clk) disable iff (!rst_n) ovf_wr_valid |-> (ovf_take || gnt_valid[1]));
  assert property (@(posedge clk) disable iff (!rst_n) (gnt_valid[0] && new_segment) |-> free_ok);

endmodule
