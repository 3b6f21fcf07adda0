// Execution cluster model

typedef struct packed {
  bit [7:0] tag;
  bit [63:0] value;
  int cycle;
} isq_write_t;

class isq_cluster;
  isq_random random;
  isq_ref_model model;
  isq_rename rename;

  int reserve_delay_max;
  bit noise_in_reset;

  // results due on each writeback port, by cycle
  isq_op one_cycle_due [4][int];
  isq_op long_due [4][int];
  bit reserve_due [4][int];

  // register writes by port, where cycle -1 takes the first free slot
  isq_write_t writes [4][$];

  int long_returns;
  int register_writes;

  function new(isq_random random, isq_ref_model model, isq_rename rename);
    this.random = random;
    this.model = model;
    this.rename = rename;
    reserve_delay_max = 4;
    noise_in_reset = 0;
    long_returns = 0;
    register_writes = 0;
  endfunction

  // Drop every result on reset, since ops issued before a reset never write back
  function void reset();
    for (int p = 0; p < 4; p++) begin
      one_cycle_due[p].delete();
      long_due[p].delete();
      reserve_due[p].delete();
      writes[p].delete();
    end
  endfunction

  function bit idle();
    for (int p = 0; p < 4; p++) begin
      if (one_cycle_due[p].num() > 0 || long_due[p].num() > 0 || reserve_due[p].num() > 0 || writes[p].size() > 0)
        return 0;
    end
    return 1;
  endfunction

  function void write(int tag, bit [63:0] value, int at);
    isq_write_t request;
    request.tag = tag[7:0];
    request.value = value;
    request.cycle = at;
    writes[tag / 64].push_back(request);
  endfunction

  function void on_issue(isq_op op, int c);
    int p;
    int start;
    if (!op.dst_valid)
      return;
    p = int'(op.dst_tag[7:6]);
    if (!op.long_op) begin
      one_cycle_due[p][c + 1] = op;
      return;
    end

    // Reserve a free slot at or after issue
    start = c + (op.reserve_delay >= 0 ? op.reserve_delay : random.below(reserve_delay_max + 1));
    while (long_due[p].exists(start + 5)) begin
      if (op.reserve_delay >= 0)
        model.stimulus_error($sformatf("long op %0d cannot return in cycle %0d", op.id, start + 5));
      start++;
    end
    reserve_due[p][start] = 1;
    long_due[p][start + 5] = op;
  endfunction

  function void drive(int c, bit reset_n, output logic [3:0] valid, output logic [31:0] tag,
                      output logic [255:0] data, output logic [3:0] reserve);
    valid = 0;
    tag = 0;
    data = 0;
    reserve = 0;
    if (!reset_n) begin
      // Offer noise for the block to drop
      if (noise_in_reset) begin
        for (int p = 0; p < 4; p++) begin
          valid[p] = random.chance(50);
          tag[p*8 +: 8] = {p[1:0], 6'(random.below(64))};
          data[p*64 +: 64] = random.next64();
          reserve[p] = random.chance(50);
        end
      end
      return;
    end

    for (int p = 0; p < 4; p++) begin
      bit busy;
      busy = 0;
      if (one_cycle_due[p].exists(c)) begin
        isq_op op;
        op = one_cycle_due[p][c];
        one_cycle_due[p].delete(c);
        valid[p] = 1;
        tag[p*8 +: 8] = op.dst_tag;
        data[p*64 +: 64] = op.result;
        model.record_writeback(op, c);
        rename.on_write(int'(op.dst_tag), c);
        busy = 1;
      end
      if (long_due[p].exists(c)) begin
        isq_op op;
        op = long_due[p][c];
        long_due[p].delete(c);
        if (busy) begin
          model.fail($sformatf("writeback slot of port %0d taken twice: one-cycle op and long op %0d", p, op.id));
        end else begin
          valid[p] = 1;
          tag[p*8 +: 8] = op.dst_tag;
          data[p*64 +: 64] = op.result;
          model.record_writeback(op, c);
          rename.on_write(int'(op.dst_tag), c);
          long_returns++;
          busy = 1;
        end
      end
      if (writes[p].size() > 0 && writes[p][0].cycle <= c) begin
        if (!busy) begin
          isq_write_t request;
          request = writes[p].pop_front();
          valid[p] = 1;
          tag[p*8 +: 8] = request.tag;
          data[p*64 +: 64] = request.value;
          model.record_preload(request.tag, request.value, c);
          rename.on_write(int'(request.tag), c);
          register_writes++;
        end else if (writes[p][0].cycle >= 0) begin
          model.stimulus_error($sformatf("write of %02h in cycle %0d meets a result", writes[p][0].tag, c));
          writes[p][0].cycle = -1;
        end
      end
      if (reserve_due[p].exists(c)) begin
        reserve_due[p].delete(c);
        reserve[p] = 1;
        model.record_reserve(p, c);
      end
    end
  endfunction
endclass
