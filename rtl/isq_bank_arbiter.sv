// Main file bank read arbiter

module isq_bank_arbiter
  import isq_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic rst_n_pin,

  // Requests of the four ports in S
  input  logic [PORTS-1:0][PORTS-1:0] bank_request,
  input  logic [PORTS-1:0] bank_two_read,
  input  logic [PORTS-1:0] hold_done,
  input  logic [PORTS-1:0] select_pending,

  // Grants and reservations
  output logic [PORTS-1:0] bank_grant,
  output logic [PORTS-1:0] hold,
  output logic [PORTS-1:0] select_valid
);

  logic [1:0] pointer;
  logic [PORTS-1:0][PORTS-1:0] reserved_bank;

  // Rank the ports from the pointer
  // higher[q][p] is set when port q is served before port p.
  logic [PORTS-1:0][PORTS-1:0] higher;

  always_comb begin
    for (int q = 0; q < PORTS; q++) begin
      for (int p = 0; p < PORTS; p++) begin
        logic [1:0] rank_q;
        logic [1:0] rank_p;
        rank_q = 2'(q) - pointer;
        rank_p = 2'(p) - pointer;
        higher[q][p] = rank_q < rank_p;
      end
    end
  end

  // Grant ports without an earlier or reserved conflict
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS-1:0] blocked;
      blocked = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          blocked = blocked | (higher[q][p] ? bank_request[q] : '0) | (hold[q] ? reserved_bank[q] : '0);
        end
      end
      bank_grant[p] = !(|(bank_request[p] & blocked));
      select_valid[p] = select_pending[p] && bank_grant[p];
    end
  end

  // Reserve a two-read op's bank until its second read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold <= '0;
    end else begin
      for (int p = 0; p < PORTS; p++) begin
        if (hold[p]) begin
          hold[p] <= !hold_done[p];
        end else begin
          hold[p] <= bank_two_read[p] && bank_grant[p];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!hold[p]) begin
        reserved_bank[p] <= bank_request[p];
      end
    end
  end

  // Find ports refused by another port's reservation
  // A port refused this way goes first in the next cycle. Without this, a port
  // that keeps starting two-read ops on one bank could reserve it in every
  // cycle in which a lower port would have the top priority.
  logic [PORTS-1:0] refused;
  logic [1:0] refused_port;

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [PORTS-1:0] reserved_for_others;
      reserved_for_others = '0;
      for (int q = 0; q < PORTS; q++) begin
        if (q != p) begin
          reserved_for_others = reserved_for_others | (hold[q] ? reserved_bank[q] : '0);
        end
      end
      refused[p] = |(bank_request[p] & reserved_for_others);
    end
  end

  always_comb begin
    refused_port = '0;
    for (int p = PORTS - 1; p >= 0; p--) begin
      if (refused[p]) begin
        refused_port = 2'(p);
      end
    end
  end

  // Advance the pointer, or give it to a refused port
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pointer <= '0;
    end else if (|refused) begin
      pointer <= refused_port;
    end else begin
      pointer <= pointer + 2'd1;
    end
  end

  // Check that reserved banks stay with their port
  for (genvar p = 0; p < PORTS; p++) begin : g_check
    for (genvar q = 0; q < PORTS; q++) begin : g_other
      if (p != q) begin : g_pair
        assert property (@(posedge clk) disable iff (!rst_n || !rst_n_pin) hold[q] && bank_grant[p] |-> !(|(bank_request[p] & reserved_bank[q])));
      end
    end
  end

endmodule
