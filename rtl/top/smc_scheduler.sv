// Scheduler and pick loop
module smc_scheduler
  import smc_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,

  // port heads
  input  logic [PORTS-1:0]                    mem_req_valid,
  output logic [PORTS-1:0]                    mem_req_ready,
  input  logic [PORTS-1:0]                    mem_req_write,
  input  logic [PORTS-1:0][BURST_ADDR_W-1:0]  mem_req_addr,
  input  logic [PORTS-1:0]                    port_flush,
  output logic [PORTS-1:0]                    port_busy,

  // registers
  input  logic                                enable,
  input  logic [11:0]                         age_limit,
  input  logic [31:0]                         weights,

  // staging and return buffers
  input  logic [PORTS-1:0]                    write_ready,
  output logic                                write_pick_valid,
  output logic [2:0]                          write_pick_port,
  input  logic [1:0]                          return_credit,

  // registered pick to the command generator
  output logic                                pick_read,
  output logic                                pick_write,
  output logic                                pick_activate,
  output logic                                pick_precharge,
  output logic                                pick_precharge_all,
  output logic                                pick_refresh,
  output logic [BANK_W-1:0]                   pick_bank,
  output logic [ROW_W-1:0]                    pick_row,
  output logic [COLUMN_W-1:0]                 pick_column,
  output logic [2:0]                          pick_port,

  // readiness from the command generator
  input  logic [BANKS-1:0]                    read_ok,
  input  logic [BANKS-1:0]                    write_ok,
  input  logic [BANKS-1:0]                    activate_ok,
  input  logic [BANKS-1:0]                    precharge_ok,
  input  logic                                precharge_all_ok,
  input  logic                                refresh_ok,
  input  logic [3:0]                          ccd_short_load,
  input  logic [3:0]                          ccd_long_load,
  input  logic                                refresh_owed,
  input  logic                                refresh_expired,
  input  logic                                init_done,
  input  logic                                read_issue_valid,
  input  logic [2:0]                          read_issue_port,
  input  logic                                write_issue_valid,
  input  logic [2:0]                          write_issue_port
);

  localparam int GROUPS = 4;
  localparam int AGE_W = 12;
  localparam int CREDIT_W = $clog2(RETURN_BURSTS + 1);

  // head slots
  logic [PORTS-1:0]        full;
  logic [PORTS-1:0]        loading;
  logic [PORTS-1:0]        live;
  logic [PORTS-1:0]        capture;
  logic [PORTS-1:0]        slot_write;
  logic [BANK_W-1:0]       slot_bank [PORTS];
  logic [ROW_W-1:0]        slot_row [PORTS];
  logic [COLUMN_W-1:0]     slot_column [PORTS];
  logic [GROUPS-1:0]       slot_group [PORTS];
  logic [AGE_W-1:0]        age [PORTS];
  logic [PORTS-1:0]        next_expired;
  logic [PORTS-1:0]        expired;
  logic [PORTS-1:0]        expired_before [PORTS];
  logic [PORTS-1:0]        same_bank_capture;
  logic [PORTS-1:0]        bank_moved;
  logic [PORTS-1:0]        tenure_open;
  logic [AGE_W-1:0]        tenure_count [PORTS];
  logic [PORTS-1:0]        tenure;
  logic [PORTS-1:0]        tenure_start;
  logic [PORTS-1:0]        tenure_stop;

  // registered bits of the loop
  logic [PORTS-1:0]        hit;
  logic [PORTS-1:0]        conflict;
  logic [PORTS-1:0]        closed;
  logic [PORTS-1:0]        column_ready;
  logic [PORTS-1:0]        precharge_ready;
  logic [PORTS-1:0]        activate_ready;
  logic                    refresh_ready;
  logic                    refresh_started;
  logic                    bus_hold;

  // same-bank and same-row matrix
  localparam int PAIRS = PORTS * (PORTS - 1) / 2;
  logic [PAIRS-1:0]        pair_bank;
  logic [PAIRS-1:0]        pair_row;
  logic [PAIRS-1:0]        pair_bank_equal;
  logic [PAIRS-1:0]        pair_row_equal;
  logic                    matrix_bank [PORTS][PORTS];
  logic                    matrix_row [PORTS][PORTS];
  logic                    settled_bank [PORTS][PORTS];
  logic [PORTS-1:0]        table_hit;
  logic [PORTS-1:0]        table_conflict;
  logic [BANKS-1:0]        bank_decode [PORTS];

  // open rows
  logic [BANKS-1:0]        bank_open;
  logic [ROW_W-1:0]        open_row [BANKS];

  // lockouts and credits
  logic [3:0]              ccd_short;
  logic [3:0]              ccd_long [GROUPS];
  logic [GROUPS-1:0]       group_free;
  logic                    ccd_short_free;
  logic [CREDIT_W-1:0]     credit;
  logic                    credit_left;
  logic [CREDIT_W-1:0]     credit_sum;
  logic [CREDIT_W-1:0]     credit_spent;
  logic [3:0]              weight_credit [PORTS];
  logic [PORTS-1:0]        has_weight_credit;
  logic [PORTS-1:0]        waiting;
  logic [3:0]              idle_credit [PORTS];
  logic [3:0]              spent_credit [PORTS];
  logic [PORTS-1:0]        idle_has_credit;
  logic [PORTS-1:0]        idle_spare_credit;
  logic [PORTS-1:0]        spent_has_credit;
  logic [PORTS-1:0]        spent_spare_credit;
  logic [PORTS-1:0]        idle_round_robin;
  logic [PORTS-1:0]        chosen_round_robin [PORTS];
  logic [PORTS-1:0]        next_round_robin;
  logic [PORTS-1:0]        round_robin;

  // eligibility
  logic                    ports_on;
  logic [PORTS-1:0]        hit_eligible;
  logic [PORTS-1:0]        bank_hit;
  logic [PORTS-1:0]        expired_conflict;
  logic [PORTS-1:0]        claim_block;
  logic [PORTS-1:0]        activate_block;
  logic [PORTS-1:0]        column_eligible;
  logic [PORTS-1:0]        row_eligible;
  logic                    any_hit;
  logic                    refresh_urgent;
  logic                    refresh_command;
  logic                    refresh_eligible;

  // pick
  logic [PORTS-1:0]        class_expired;
  logic [PORTS-1:0]        class_hit;
  logic [PORTS-1:0]        class_row;
  logic [PORTS-1:0]        eligible;
  logic [PORTS-1:0]        tie_order [PORTS];
  logic [PORTS-1:0]        beaten;
  logic [PORTS-1:0]        chosen;
  logic                    take_refresh;
  logic                    reload_credit;
  logic [PORTS-1:0]        pick_column_slot;
  logic [PORTS-1:0]        pick_activate_slot;
  logic [PORTS-1:0]        pick_precharge_slot;
  logic                    picked_column;
  logic                    picked_read;
  logic                    picked_write;
  logic                    picked_precharge;
  logic                    picked_refresh;
  logic [BANK_W-1:0]       picked_bank;
  logic [COLUMN_W-1:0]     picked_column_address;
  logic                    picked_activate;
  logic                    picked_precharge_all;
  logic                    picked_any;
  logic [GROUPS-1:0]       picked_group;
  logic [BANKS-1:0]        activate_bank;
  logic [BANKS-1:0]        precharge_bank;
  logic [ROW_W-1:0]        picked_row;

  // effect of the pick on every slot
  logic [PORTS-1:0]        touch_precharge;
  logic [PORTS-1:0]        touch_column_bank;
  logic [PORTS-1:0]        base_hit;
  logic [PORTS-1:0]        base_conflict;
  logic [PORTS-1:0]        next_hit;
  logic [PORTS-1:0]        next_conflict;
  logic [PORTS-1:0]        next_full;
  logic                    stage_column;
  logic                    stage_any;
  logic [PORTS-1:0]        next_column_ready;
  logic [PORTS-1:0]        next_precharge_ready;
  logic [PORTS-1:0]        next_activate_ready;
  logic                    next_refresh_ready;

  // slot address fields
  function automatic logic [GROUPS-1:0] group_decode(input logic [BANK_W-1:0] bank);
    group_decode = GROUPS'(1) << bank_group_of(bank);
  endfunction

  function automatic logic [2:0] encode(input logic [PORTS-1:0] one_hot);
    encode = '0;
    for (int i = 0; i < PORTS; i++) begin
      if (one_hot[i]) begin
        encode = encode | 3'(i);
      end
    end
  endfunction

  assign live = full & ~loading;
  assign capture = mem_req_valid & mem_req_ready & ~port_flush;

  // capture heads
  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (!rst_n) begin
        slot_write[s] <= 1'b0;
        slot_bank[s] <= '0;
        slot_row[s] <= '0;
        slot_column[s] <= '0;
        slot_group[s] <= '0;
      end else if (capture[s]) begin
        slot_write[s] <= mem_req_write[s];
        slot_bank[s] <= bank_of(mem_req_addr[s]);
        slot_row[s] <= row_of(mem_req_addr[s]);
        slot_column[s] <= column_of(mem_req_addr[s]);
        slot_group[s] <= group_decode(bank_of(mem_req_addr[s]));
      end
    end
  end

  // count slot ages
  // A live slot is full, so its port's ready is low and it captures nothing.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      next_expired[s] = live[s] & (age[s] >= age_limit);
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (!rst_n) begin
        age[s] <= '0;
        expired[s] <= 1'b0;
      end else begin
        if (capture[s]) begin
          age[s] <= '0;
        end else if (live[s] && age[s] != '1) begin
          age[s] <= age[s] + 1'b1;
        end
        expired[s] <= next_expired[s];
      end
    end
  end

  // row tenure after an expired activate
  // It starts with the column command of the head that opened the row and ends
  // early on a precharge of the bank, a flush, or a head of the port to another
  // bank, so that it never covers a row that the port did not open. A head to
  // another bank ends it while the head loads, before its slot is live, which
  // keeps the partition's request off the tenure logic.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      same_bank_capture[s] = (bank_of(mem_req_addr[s]) == slot_bank[s]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_moved <= '0;
    end else begin
      bank_moved <= capture & ~same_bank_capture;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (!rst_n) begin
        tenure_open[s] <= 1'b0;
      end else if (pick_activate_slot[s] && expired[s]) begin
        tenure_open[s] <= 1'b1;
      end else if (touch_precharge[s] || port_flush[s] || bank_moved[s]) begin
        tenure_open[s] <= 1'b0;
      end else if (pick_column_slot[s] && tenure_open[s]) begin
        tenure_open[s] <= 1'b0;
      end
    end
  end

  // The counter takes the pick's start and stop a cycle late, to keep it off
  // the pick loop. The bit is read only with a page hit of its slot, and the
  // slot is empty in the cycle after its column command and has no hit in the
  // cycle after a precharge of its bank, so the bit is loaded one count lower
  // and reads as if it had started with the pick.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tenure_start <= '0;
      tenure_stop <= '0;
    end else begin
      tenure_start <= pick_column_slot & tenure_open;
      tenure_stop <= touch_precharge;
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      if (!rst_n) begin
        tenure_count[s] <= '0;
        tenure[s] <= 1'b0;
      end else if (tenure_stop[s] || port_flush[s] || bank_moved[s]) begin
        tenure_count[s] <= '0;
        tenure[s] <= 1'b0;
      end else if (tenure_start[s]) begin
        tenure_count[s] <= (age_limit == '0) ? '0 : age_limit - 1'b1;
        tenure[s] <= (age_limit > AGE_W'(1));
      end else if (tenure_count[s] != '0) begin
        tenure_count[s] <= tenure_count[s] - 1'b1;
        tenure[s] <= (tenure_count[s] != AGE_W'(1));
      end
    end
  end

  // order of expiry
  // expired_before[s][k] is set when slot k expires after slot s, or in the same
  // cycle when s is the lower slot. A pair clears once either slot is no longer
  // expired, a cycle after its head is picked or flushed.
  always_ff @(posedge clk) begin
    for (int s = 0; s < PORTS; s++) begin
      for (int k = 0; k < PORTS; k++) begin
        if (!rst_n || k == s) begin
          expired_before[s][k] <= 1'b0;
        end else begin
          expired_before[s][k] <= next_expired[s] & next_expired[k]
                                  & (expired_before[s][k] | (~expired[k] & (expired[s] | (s < k))));
        end
      end
    end
  end

  // same-bank and same-row matrix
  // Every pair is compared each cycle and the result registered. The registered
  // value stands for the pair once neither slot is loading, so the loop never
  // compares rows. A loading slot uses the fresh comparison, which is the matrix
  // row being written. Eligibility only relates live slots, so it reads the
  // registered pairs alone and keeps the comparators off the front of the loop.
  always_comb begin
    int index;
    index = 0;
    for (int s = 0; s < PORTS; s++) begin
      for (int k = s + 1; k < PORTS; k++) begin
        pair_bank_equal[index] = (slot_bank[s] == slot_bank[k]);
        pair_row_equal[index] = (slot_row[s] == slot_row[k]);
        index++;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pair_bank <= '0;
      pair_row <= '0;
    end else begin
      pair_bank <= pair_bank_equal;
      pair_row <= pair_row_equal;
    end
  end

  always_comb begin
    int index;
    index = 0;
    for (int s = 0; s < PORTS; s++) begin
      matrix_bank[s][s] = 1'b1;
      matrix_row[s][s] = 1'b1;
      settled_bank[s][s] = 1'b1;
    end
    for (int s = 0; s < PORTS; s++) begin
      for (int k = s + 1; k < PORTS; k++) begin
        settled_bank[s][k] = pair_bank[index];
        settled_bank[k][s] = pair_bank[index];
        if (loading[s] || loading[k]) begin
          matrix_bank[s][k] = pair_bank_equal[index];
          matrix_row[s][k] = pair_row_equal[index];
        end else begin
          matrix_bank[s][k] = pair_bank[index];
          matrix_row[s][k] = pair_row[index];
        end
        matrix_bank[k][s] = matrix_bank[s][k];
        matrix_row[k][s] = matrix_row[s][k];
        index++;
      end
    end
  end

  // look up the open row for loading slots
  // The row table is written from the registered pick, a cycle after the
  // activate, so an activate in the command stage is read from there.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic row_match;
      if (pick_activate && pick_bank == slot_bank[s]) begin
        row_match = (pick_row == slot_row[s]);
      end else begin
        row_match = (open_row[slot_bank[s]] == slot_row[s]);
      end
      table_hit[s] = bank_open[slot_bank[s]] & row_match;
      table_conflict[s] = bank_open[slot_bank[s]] & ~row_match;
    end
  end

  // decode slot banks
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      bank_decode[s] = BANKS'(1) << slot_bank[s];
    end
  end

  // ------------------------------------------------------------------
  // pick loop

  assign closed = ~hit & ~conflict;
  assign refresh_urgent = refresh_expired | refresh_started;

  // Refresh goes straight to REF when every bank is already closed.
  assign refresh_command = refresh_started | ~(|bank_open);

  // page hits that may be scheduled, timing aside
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      hit_eligible[s] = live[s] & hit[s] & ~port_flush[s] & (slot_write[s] ? write_ready[s] : credit_left);
      expired_conflict[s] = live[s] & expired[s] & conflict[s] & ~port_flush[s];
    end
  end

  assign any_hit = (|hit_eligible) & ports_on;

  // An expired slot holds back column commands to its bank while it needs a
  // precharge, and column commands of the other direction while it is a page
  // hit, because a stream of those can reload tRTP, tWR or tWTR forever. A slot
  // that has not expired yields to every expired slot. An expired slot yields
  // only to the slots that expired before it, with its precharge and activate as
  // well, so that two expired slots on one bank cannot take turns at its row.
  // The masks use registered bits only and stay off the long path.
  //
  // The slot that expired first yields to none. Only refresh, once per interval,
  // round robin among expired slots on other banks or of its own direction, and
  // the tenure of a row opened for an earlier expired slot can delay it, and
  // each of those frees its slot for a head that has not expired once its
  // column command is picked.
  //
  // A port whose expired head opened a row keeps its page hits to that row for
  // as many cycles as the age limit in use, counted from the column command of
  // that head. They ignore the claims of other expired slots on the bank and
  // hold back every precharge there, so that a port caught in a bank contended
  // by several streams gets a run of bursts for each row change instead of one.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic other_hit;
      logic bank_claim;
      logic direction_claim;
      logic bank_waiting;
      logic yield_to;
      logic yield_precharge;
      other_hit = 1'b0;
      bank_claim = 1'b0;
      direction_claim = 1'b0;
      bank_waiting = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        if (k != s) begin
          yield_to = expired[s] ? expired_before[k][s] : expired[k];
          yield_precharge = ~expired[s] | expired_before[k][s];
          other_hit = other_hit | (settled_bank[s][k] & (yield_precharge | tenure[k]) & hit_eligible[k]);
          bank_claim = bank_claim | (settled_bank[s][k] & ~tenure[s] & yield_to & expired_conflict[k]);
          direction_claim = direction_claim | ((slot_write[s] ^ slot_write[k]) & yield_to & hit_eligible[k]);
          bank_waiting = bank_waiting | (settled_bank[s][k] & expired_before[k][s] & live[k]);
        end
      end
      bank_hit[s] = other_hit;
      claim_block[s] = bank_claim | direction_claim;
      activate_block[s] = bank_waiting;
    end
  end

  // eligible slots
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      column_eligible[s] = hit_eligible[s] & column_ready[s] & ccd_short_free & (|(slot_group[s] & group_free))
                           & ~claim_block[s] & ports_on;
      row_eligible[s] = live[s] & ~port_flush[s] & ports_on
                        & ((conflict[s] & precharge_ready[s] & ~bank_hit[s])
                           | (closed[s] & activate_ready[s] & ~activate_block[s]));
    end
  end

  assign refresh_eligible = (refresh_owed | refresh_started) & refresh_ready & ~bus_hold & (refresh_urgent | ~any_hit);

  // choose: expired, then page hits, then refresh, then row commands
  assign eligible = column_eligible | row_eligible;
  assign class_expired = eligible & expired;
  assign class_hit = column_eligible & ~expired;
  assign class_row = row_eligible & ~expired;

  assign take_refresh = refresh_eligible & (refresh_urgent | ~(|class_expired | |class_hit));

  // order ties by weight credit, then round robin, then port number
  // The order uses registered bits only, so it is ready before the classes.
  always_comb begin
    for (int t = 0; t < PORTS; t++) begin
      for (int s = 0; s < PORTS; s++) begin
        logic same_credit;
        logic same_turn;
        same_credit = (has_weight_credit[t] == has_weight_credit[s]);
        same_turn = (round_robin[t] == round_robin[s]);
        tie_order[t][s] = (t != s)
                          & ((has_weight_credit[t] & ~has_weight_credit[s])
                             | (same_credit & round_robin[t] & ~round_robin[s])
                             | (same_credit & same_turn & (t < s)));
      end
    end
  end

  // A slot is chosen when no other eligible slot goes before it. The classes
  // and the tie order are compared pair by pair in one step, rather than
  // narrowing the candidates class by class, to keep the loop short.
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic outranked;
      outranked = 1'b0;
      for (int t = 0; t < PORTS; t++) begin
        if (t != s) begin
          outranked = outranked
                      | (class_expired[t] & ~class_expired[s])
                      | (class_hit[t] & class_row[s])
                      | (((class_expired[t] & class_expired[s]) | (class_hit[t] & class_hit[s])
                          | (class_row[t] & class_row[s])) & tie_order[t][s]);
        end
      end
      beaten[s] = outranked;
    end
  end

  assign chosen = eligible & ~beaten & {PORTS{~take_refresh}};

  // A round of weight credits ends once no port with a page hit waiting has
  // credit left. The slot of a port is empty for a cycle after its pick while
  // the next head is on its way, so the head at the partition counts as well.
  // A head that waits for a row change spends no credit until its row is open,
  // and would otherwise hold the round open for the other ports.
  assign waiting = (full & hit) | (~full & mem_req_valid);
  assign reload_credit = ~(|(has_weight_credit & waiting));

  // decode the pick
  assign pick_column_slot = chosen & hit;
  assign pick_activate_slot = chosen & closed;
  assign pick_precharge_slot = chosen & conflict;
  assign picked_column = |pick_column_slot;
  assign picked_read = |(pick_column_slot & ~slot_write);
  assign picked_write = |(pick_column_slot & slot_write);
  assign picked_activate = |pick_activate_slot;
  assign picked_precharge = |pick_precharge_slot;
  assign picked_precharge_all = take_refresh & ~refresh_command;
  assign picked_refresh = take_refresh & refresh_command;
  assign picked_any = (|chosen) | take_refresh;

  always_comb begin
    picked_group = '0;
    picked_row = '0;
    picked_bank = '0;
    picked_column_address = '0;
    activate_bank = '0;
    precharge_bank = '0;
    for (int k = 0; k < PORTS; k++) begin
      picked_group = picked_group | ({GROUPS{pick_column_slot[k]}} & slot_group[k]);
      picked_row = picked_row | ({ROW_W{chosen[k]}} & slot_row[k]);
      picked_bank = picked_bank | ({BANK_W{chosen[k]}} & slot_bank[k]);
      picked_column_address = picked_column_address | ({COLUMN_W{chosen[k]}} & slot_column[k]);
      activate_bank = activate_bank | ({BANKS{pick_activate_slot[k]}} & bank_decode[k]);
      precharge_bank = precharge_bank | ({BANKS{pick_precharge_slot[k]}} & bank_decode[k]);
    end
  end

  // apply the pick to every slot, a loading one through its fresh matrix row
  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic activate_touch;
      logic activate_row;
      logic precharge_touch;
      logic column_touch;
      activate_touch = 1'b0;
      activate_row = 1'b0;
      precharge_touch = picked_precharge_all;
      column_touch = 1'b0;
      for (int k = 0; k < PORTS; k++) begin
        activate_touch = activate_touch | (pick_activate_slot[k] & matrix_bank[s][k]);
        activate_row = activate_row | (pick_activate_slot[k] & matrix_bank[s][k] & matrix_row[s][k]);
        precharge_touch = precharge_touch | (pick_precharge_slot[k] & matrix_bank[s][k]);
        column_touch = column_touch | (pick_column_slot[k] & matrix_bank[s][k]);
      end
      touch_precharge[s] = precharge_touch;
      touch_column_bank[s] = column_touch;

      base_hit[s] = loading[s] ? table_hit[s] : hit[s];
      base_conflict[s] = loading[s] ? table_conflict[s] : conflict[s];
      if (precharge_touch) begin
        next_hit[s] = 1'b0;
        next_conflict[s] = 1'b0;
      end else if (activate_touch) begin
        next_hit[s] = activate_row;
        next_conflict[s] = ~activate_row;
      end else begin
        next_hit[s] = base_hit[s];
        next_conflict[s] = base_conflict[s];
      end
    end
  end

  // readiness for the next pick
  // The timers of the command generator cover a pick from the third cycle after
  // it. The pick in this cycle and the registered pick in the command stage are
  // masked here. After an activate no pick is made at all, because ACT-2 holds
  // the command bus, so an activate needs no mask of its own in the pick cycle.
  assign stage_column = pick_read | pick_write;
  assign stage_any = stage_column | pick_activate | pick_precharge | pick_precharge_all | pick_refresh;

  always_comb begin
    for (int s = 0; s < PORTS; s++) begin
      logic stage_bank;
      logic opposite;
      logic stage_opposite;
      stage_bank = (pick_bank == slot_bank[s]);
      opposite = slot_write[s] ? picked_read : picked_write;
      stage_opposite = slot_write[s] ? pick_read : pick_write;

      next_column_ready[s] = (slot_write[s] ? write_ok[slot_bank[s]] : read_ok[slot_bank[s]])
                             & ~opposite & ~stage_opposite & ~(pick_activate & stage_bank);
      next_precharge_ready[s] = precharge_ok[slot_bank[s]] & ~touch_column_bank[s]
                                & ~((stage_column | pick_activate) & stage_bank);
      next_activate_ready[s] = activate_ok[slot_bank[s]] & ~touch_precharge[s] & ~picked_refresh
                               & ~pick_activate & ~(pick_precharge & stage_bank) & ~pick_precharge_all
                               & ~pick_refresh;
    end
  end

  assign next_refresh_ready = (refresh_command ? refresh_ok : precharge_all_ok) & ~picked_any & ~stage_any;

  // slot occupancy
  assign next_full = capture | (full & ~pick_column_slot & ~port_flush);

  // return-buffer credit
  assign credit_sum = credit + CREDIT_W'(return_credit);
  assign credit_spent = credit_sum - CREDIT_W'(1);

  // weight credits, reloaded at the end of a round
  // Both outcomes of the pick are worked out from registered bits, and the
  // pick only selects one, to keep the loop short.
  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] weight;
      weight = weights[4*p +: 4];
      if (reload_credit) begin
        idle_credit[p] = (weight == '0) ? 4'd1 : weight;
      end else begin
        idle_credit[p] = weight_credit[p];
      end
      spent_credit[p] = (idle_credit[p] == '0) ? '0 : idle_credit[p] - 4'd1;
      idle_has_credit[p] = (idle_credit[p] != '0);
      idle_spare_credit[p] = (idle_credit[p] > 4'd1);
      spent_has_credit[p] = (spent_credit[p] != '0);
      spent_spare_credit[p] = (spent_credit[p] > 4'd1);
    end
  end

  // Ports with more than one credit left go ahead of the rest, so that a
  // heavy port spends its credits while the others still have theirs.
  // Otherwise it is left alone with credit at the end of every round, and
  // the port after it in round robin takes the cycles in which its next
  // head is not yet ready. Ports without credit keep their round robin, which
  // starts after the last of them picked.
  always_comb begin
    if (|idle_spare_credit) begin
      idle_round_robin = idle_spare_credit | (round_robin & ~idle_has_credit);
    end else begin
      idle_round_robin = round_robin;
    end
    for (int q = 0; q < PORTS; q++) begin
      logic [PORTS-1:0] after;
      logic [PORTS-1:0] spare;
      logic [PORTS-1:0] has;
      logic [PORTS-1:0] turn;
      after = ~PORTS'((2 << q) - 1);
      spare = idle_spare_credit;
      has = idle_has_credit;
      if (hit[q]) begin
        spare[q] = spent_spare_credit[q];
        has[q] = spent_has_credit[q];
      end
      turn = has_weight_credit[q] ? round_robin : after;
      if (|spare) begin
        chosen_round_robin[q] = spare | (turn & ~has);
      end else begin
        chosen_round_robin[q] = after;
      end
    end
  end

  always_comb begin
    next_round_robin = (|chosen) ? '0 : idle_round_robin;
    for (int q = 0; q < PORTS; q++) begin
      next_round_robin = next_round_robin | ({PORTS{chosen[q]}} & chosen_round_robin[q]);
    end
  end

  // loop state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      full <= '0;
      loading <= '0;
      mem_req_ready <= '0;
      hit <= '0;
      conflict <= '0;
      column_ready <= '0;
      precharge_ready <= '0;
      activate_ready <= '0;
      refresh_ready <= 1'b0;
      refresh_started <= 1'b0;
      bus_hold <= 1'b0;
      ports_on <= 1'b0;
      bank_open <= '0;
      ccd_short <= '0;
      ccd_short_free <= 1'b1;
      group_free <= '1;
      has_weight_credit <= '0;
      credit <= CREDIT_W'(RETURN_BURSTS);
      credit_left <= 1'b1;
      round_robin <= '1;
      for (int b = 0; b < BANKS; b++) begin
        open_row[b] <= '0;
      end
      for (int g = 0; g < GROUPS; g++) begin
        ccd_long[g] <= '0;
      end
      for (int p = 0; p < PORTS; p++) begin
        weight_credit[p] <= '0;
      end
    end else begin
      full <= next_full;
      loading <= capture;
      mem_req_ready <= ~next_full & ~port_flush;
      hit <= next_hit;
      conflict <= next_conflict;
      column_ready <= next_column_ready;
      precharge_ready <= next_precharge_ready;
      activate_ready <= next_activate_ready;
      refresh_ready <= next_refresh_ready;
      bus_hold <= picked_activate;

      // Port requests stop for the cycle after an activate and while refresh is
      // urgent. An expiry seen here takes effect one pick late, which still leaves
      // the rest of an interval for the refresh.
      ports_on <= enable & init_done & ~refresh_expired & ~picked_activate
                  & ~picked_precharge_all & ~(refresh_started & ~picked_refresh);

      if (picked_precharge_all) begin
        refresh_started <= 1'b1;
      end else if (picked_refresh) begin
        refresh_started <= 1'b0;
      end

      // open rows
      if (pick_activate) begin
        open_row[pick_bank] <= pick_row;
      end
      bank_open <= activate_bank | (bank_open & ~precharge_bank & {BANKS{~picked_precharge_all}});

      // column lockouts, with their zero flags registered for the pick
      if (picked_column) begin
        ccd_short <= ccd_short_load;
        ccd_short_free <= 1'b0;
      end else if (ccd_short != '0) begin
        ccd_short <= ccd_short - 4'd1;
        ccd_short_free <= (ccd_short == 4'd1);
      end
      for (int g = 0; g < GROUPS; g++) begin
        if (picked_column && picked_group[g]) begin
          ccd_long[g] <= ccd_long_load;
          group_free[g] <= 1'b0;
        end else if (ccd_long[g] != '0) begin
          ccd_long[g] <= ccd_long[g] - 4'd1;
          group_free[g] <= (ccd_long[g] == 4'd1);
        end
      end

      // return-buffer credit
      credit <= picked_read ? credit_spent : credit_sum;
      credit_left <= picked_read ? (credit_sum > CREDIT_W'(1)) : (credit_sum != '0);

      // weight credits and round robin
      for (int p = 0; p < PORTS; p++) begin
        weight_credit[p] <= pick_column_slot[p] ? spent_credit[p] : idle_credit[p];
        has_weight_credit[p] <= pick_column_slot[p] ? spent_has_credit[p] : idle_has_credit[p];
      end
      round_robin <= next_round_robin;
    end
  end

  // registered pick
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_read <= 1'b0;
      pick_write <= 1'b0;
      pick_activate <= 1'b0;
      pick_precharge <= 1'b0;
      pick_precharge_all <= 1'b0;
      pick_refresh <= 1'b0;
      pick_bank <= '0;
      pick_row <= '0;
      pick_column <= '0;
      pick_port <= '0;
    end else begin
      pick_read <= picked_read;
      pick_write <= picked_write;
      pick_activate <= picked_activate;
      pick_precharge <= picked_precharge;
      pick_precharge_all <= picked_precharge_all;
      pick_refresh <= picked_refresh;
      pick_bank <= picked_bank;
      pick_row <= picked_row;
      pick_column <= picked_column_address;
      pick_port <= encode(chosen);
    end
  end

  // write pick to the staging buffer, in the pick cycle
  assign write_pick_valid = picked_write;
  assign write_pick_port = encode(chosen);

  // port busy until the column command has left the DFI flops
  always_ff @(posedge clk) begin
    for (int p = 0; p < PORTS; p++) begin
      if (!rst_n) begin
        port_busy[p] <= 1'b0;
      end else begin
        port_busy[p] <= next_full[p] | pick_column_slot[p]
                        | (stage_column & (pick_port == 3'(p)))
                        | (read_issue_valid & (read_issue_port == 3'(p)))
                        | (write_issue_valid & (write_issue_port == 3'(p)));
      end
    end
  end

endmodule
