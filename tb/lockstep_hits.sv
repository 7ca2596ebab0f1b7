`timescale 1ns/1ps

// TALLIES
// Counts live in package arrays, indexed by the number that each probe and group is given at
// time zero. Counts kept in class objects were lost, because Verilator dropped an always block
// whose only effect was the update of an object.
package lockstep_hits_pkg;

  localparam int GATE_LIMIT = 256;
  localparam int GROUP_LIMIT = 96;
  localparam int TERM_LIMIT = 12;

  // One entry for each clock gate instance of the tree
  string       gate_path [GATE_LIMIT];
  int unsigned gate_hits [GATE_LIMIT];
  int          gate_total = 0;

  // Groups of terms: the OR terms of a gate enable, the branches of a load, or collisions
  string       group_kind [GROUP_LIMIT];
  string       group_name [GROUP_LIMIT];
  int          group_terms [GROUP_LIMIT];
  string       term_name [GROUP_LIMIT][TERM_LIMIT];
  int unsigned term_hits [GROUP_LIMIT][TERM_LIMIT];
  int unsigned term_only [GROUP_LIMIT][TERM_LIMIT];
  int unsigned group_mismatches [GROUP_LIMIT];
  int unsigned group_any [GROUP_LIMIT];       // cycles with at least one term true
  int          group_total = 0;
  int          table_errors = 0;

  function automatic int add_gate(string path);
    string name = path;
    if (gate_total == GATE_LIMIT) begin
      $display("ERROR hits: more than %0d clock gates", GATE_LIMIT);
      table_errors++;
      return -1;
    end

    // lockstep_tb.dut.UNIT.GATE.u_hits_probe becomes UNIT.GATE
    if (name.len() > 16 && name.substr(0, 15) == "lockstep_tb.dut.") name = name.substr(16, name.len() - 1);
    if (name.len() > 13 && name.substr(name.len() - 13, name.len() - 1) == ".u_hits_probe") begin
      name = name.substr(0, name.len() - 14);
    end
    gate_path[gate_total] = name;
    gate_total++;
    return gate_total - 1;
  endfunction

  // Term names are separated by semicolons
  function automatic int add_group(string kind, string name, string terms);
    int group = group_total;
    int start = 0;
    if (group == GROUP_LIMIT) begin
      $display("ERROR hits: more than %0d groups", GROUP_LIMIT);
      table_errors++;
      return 0;
    end
    group_kind[group] = kind;
    group_name[group] = name;
    group_terms[group] = 0;
    for (int i = 0; i <= terms.len(); i++) begin
      if (i == terms.len() || terms[i] == ";") begin
        if (group_terms[group] == TERM_LIMIT) begin
          $display("ERROR hits: %s has more than %0d terms", name, TERM_LIMIT);
          table_errors++;
          break;
        end
        term_name[group][group_terms[group]] = terms.substr(start, i - 1);
        group_terms[group]++;
        start = i + 1;
      end
    end
    group_total++;
    return group;
  endfunction

  // For a gate the terms must together give its enable in every cycle
  function automatic void tally(int group, logic [TERM_LIMIT-1:0] terms, logic enable, bit is_gate);
    int count = 0;
    bit unknown = $isunknown(enable);
    for (int t = 0; t < group_terms[group]; t++) begin
      if (terms[t] === 1'b1) count++;
      if (terms[t] !== 1'b0 && terms[t] !== 1'b1) unknown = 1'b1;
    end
    for (int t = 0; t < group_terms[group]; t++) begin
      if (terms[t] === 1'b1) begin
        term_hits[group][t]++;
        if (count == 1) term_only[group][t]++;
      end
    end
    if (count != 0) group_any[group]++;
    if (is_gate && !unknown && (count != 0) != enable) begin
      group_mismatches[group]++;
    end
  endfunction

  function automatic logic [TERM_LIMIT-1:0] bits(logic t0, logic t1 = 1'b0, logic t2 = 1'b0, logic t3 = 1'b0,
                                                   logic t4 = 1'b0, logic t5 = 1'b0, logic t6 = 1'b0,
                                                   logic t7 = 1'b0, logic t8 = 1'b0, logic t9 = 1'b0,
                                                   logic t10 = 1'b0, logic t11 = 1'b0);
    return {t11, t10, t9, t8, t7, t6, t5, t4, t3, t2, t1, t0};
  endfunction

  function automatic int find_gate(string name);
    for (int g = 0; g < gate_total; g++) begin
      if (gate_path[g] == name) return g;
    end
    return -1;
  endfunction

  function automatic int find_group(string name);
    for (int g = 0; g < group_total; g++) begin
      if (group_kind[g] == "gate" && group_name[g] == name) return g;
    end
    return -1;
  endfunction

  // Hits of a term, for the stimulus that aims at it
  function automatic int unsigned hits_of(string group, string term);
    for (int g = 0; g < group_total; g++) begin
      for (int t = 0; t < group_terms[g]; t++) begin
        if (group_name[g] == group && term_name[g][t] == term) return term_hits[g][t];
      end
    end
    $display("ERROR hits: no term %s in %s", term, group);
    table_errors++;
    return 0;
  endfunction

  // Columns are padded here, because simulators differ in the widths and flags of %s
  function automatic string left(string text, int width);
    while (text.len() < width) text = {text, " "};
    return text;
  endfunction

  function automatic string column(string text);
    while (text.len() < 10) text = {" ", text};
    return text;
  endfunction

  function automatic string count_text(int unsigned value);
    return column($sformatf("%0d", value));
  endfunction

  // REPORT
  // The table goes to the log, and with a path also to a file of tab-separated rows, which
  // make lockstep adds up over its runs. Terms without hits are judged there, over all runs, so
  // the bench fails here only on a count that cannot be trusted.
  function automatic int finish(string run, string path, int cycles);
    int errors = table_errors;
    int handle = 0;
    int gate;

    if (gate_total == 0) begin
      $display("ERROR hits: no clock gate probe was bound");
      errors++;
    end
    for (int g = 0; g < group_total; g++) begin
      gate = group_kind[g] == "gate" ? find_gate(group_name[g]) : -1;
      if (group_kind[g] == "gate" && gate < 0) begin
        $display("ERROR hits: no clock gate %s in the tree", group_name[g]);
        errors++;
      end
      if (gate >= 0 && gate_hits[gate] != group_any[g]) begin
        $display("ERROR hits: %s is open in %0d cycles by its probe and in %0d by its terms", group_name[g],
                 gate_hits[gate], group_any[g]);
        errors++;
      end
      if (group_mismatches[g] != 0) begin
        $display("ERROR hits: the terms of %s differ from its enable in %0d cycles", group_name[g],
                 group_mismatches[g]);
        errors++;
      end
    end

    if (path != "") begin
      handle = $fopen(path, "w");
      if (handle == 0) begin
        $display("ERROR hits: cannot write %s", path);
        errors++;
      end
    end
    if (handle != 0) $fdisplay(handle, "run\t%s\t%0d", run, cycles);

    $display("ENABLE HITS %s (cycles with the term true, and with it the only true term)", run);
    $display("  %s %s %s %s", left("gate or group", 34), left("term", 52), column("hits"), column("only"));
    for (int g = 0; g < gate_total; g++) begin
      if (handle != 0) $fdisplay(handle, "gate\t%s\t%0d", gate_path[g], gate_hits[g]);
      $display("  %s %s %s", left(gate_path[g], 34), left("enable", 52), count_text(gate_hits[g]));
      gate = find_group(gate_path[g]);
      if (gate >= 0) begin
        for (int t = 0; t < group_terms[gate]; t++) begin
          $display("  %s %s %s %s", left("", 34), left(term_name[gate][t], 52), count_text(term_hits[gate][t]),
                   count_text(term_only[gate][t]));
        end
      end
    end
    for (int g = 0; g < group_total; g++) begin
      if (group_kind[g] != "gate") begin
        $display("  %s", group_name[g]);
        for (int t = 0; t < group_terms[g]; t++) begin
          $display("  %s %s %s %s", left("", 34), left(term_name[g][t], 52), count_text(term_hits[g][t]),
                   count_text(term_only[g][t]));
        end
      end
      for (int t = 0; t < group_terms[g] && handle != 0; t++) begin
        $fdisplay(handle, "term\t%s\t%s\t%s\t%0d\t%0d", group_kind[g], group_name[g], term_name[g][t],
                  term_hits[g][t], term_only[g][t]);
      end
    end
    if (handle != 0) $fclose(handle);
    return errors;
  endfunction

endpackage

// GATE PROBE
// Bound into every clock gate of the tree. The release 1.3 copy has its own module names, so
// it gets none.
module lockstep_gate_probe (
  input logic clk_i,
  input logic enable_i
);

  int id = -1;

  initial id = lockstep_hits_pkg::add_gate($sformatf("%m"));

  // The enable is sampled before the edge, whatever delta the clock takes through the ports.
  clocking sample @(posedge clk_i);
    default input #1step;
    input enable_i;
  endclocking

  always @(sample) begin
    if (id >= 0 && sample.enable_i === 1'b1) lockstep_hits_pkg::gate_hits[id]++;
  end

endmodule

bind vif_clock_gate lockstep_gate_probe u_hits_probe (
  .clk_i   (clk_i),
  .enable_i(enable_i)
);

// TERMS
// Values are read at the rising edge of clk_core, before the edge's own updates, which are the
// values that the gates and the load conditions see. A gate whose terms and probe disagree on
// the number of open cycles fails the run, so a read after the edge cannot go unseen.
`define HITS_CPLL lockstep_tb.dut.u_cpll
`define HITS_SYNC lockstep_tb.dut.u_sync
`define HITS_TRN lockstep_tb.dut.u_trn
`define HITS_STORE lockstep_tb.dut.u_trn.u_store
`define HITS_AGC lockstep_tb.dut.u_agc
`define HITS_FARROW lockstep_tb.dut.u_farrow
`define HITS_REGS lockstep_tb.dut.u_regs
`define HITS_TRAP0 lockstep_tb.dut.u_trap.u_stage0
`define HITS_TRAP1 lockstep_tb.dut.u_trap.u_stage1

module lockstep_hits;

  import lockstep_hits_pkg::*;

  localparam logic [9:0] ADDR_SLICE_LEVEL = 10'h042;
  localparam logic [9:0] ADDR_LOOP_GAIN = 10'h043;
  localparam logic [9:0] ADDR_AGC_GAIN = 10'h052;
  localparam logic [1:0] PASS_ALIGN = 2'd2;
  localparam logic [1:0] PASS_RUN = 2'd3;
  localparam logic [2:0] REGS_DECODE = 3'd2;
  localparam logic [2:0] REGS_BUS_WAIT = 3'd3;
  localparam logic [2:0] REGS_MEMORY = 3'd4;

  // GROUPS
  int cpll_host, cpll_detect, cpll_integ, cpll_prop, cpll_sum, cpll_freq, cpll_polarity;
  int sync_config, sync_divider, sync_stage1, sync_stage2, sync_stage3, sync_crossing, sync_exit;
  int sync_phase, sync_level, sync_grid;
  int trn_sequence, trn_status, trn_port0, trn_port1, trn_ref_port, trn_trap0, trn_trap1, trn_trap_out;
  int trn_history, trn_operand, trn_acc_i, trn_acc_q, trn_loop, store_request;
  int trap0_operand, trap0_product, trap0_accumulator, trap1_operand, trap1_product, trap1_accumulator;
  int farrow_operand, farrow_product, regs_result;
  int levels, line_phase, agc_gain, acc_i, trap_state, result, collisions;

  initial begin
    cpll_host = add_group("gate", "u_cpll.u_cg_host", "reg_wr_i;~rst_ni");
    cpll_detect = add_group("gate", "u_cpll.u_cg_detect", "x_valid_i;~rst_ni");
    cpll_integ = add_group("gate", "u_cpll.u_cg_integ", "~loop_enable;error_valid_q & ~below_q;~rst_ni");
    cpll_prop = add_group("gate", "u_cpll.u_cg_prop", "error_valid_q;host_written_q;~rst_ni");
    cpll_sum = add_group("gate", "u_cpll.u_cg_sum", "prop_loaded_q;integ_loaded_q;~rst_ni");
    cpll_freq = add_group("gate", "u_cpll.u_cg_freq", "sum_loaded_q;host_written_q;~rst_ni");
    cpll_polarity = add_group("gate", "u_cpll.u_cg_polarity", "x_valid_i;~loop_enable;~polarity_enable;~rst_ni");

    sync_config = add_group("gate", "u_sync.u_cg_config", "reg_wr_i;!rst_ni");
    sync_divider = add_group("gate", "u_sync.u_cg_divider", "divide_start_q;divide_busy;!rst_ni");
    sync_stage1 = add_group("gate", "u_sync.u_cg_stage1", "stage_q[1];!rst_ni");
    sync_stage2 = add_group("gate", "u_sync.u_cg_stage2", "stage_q[2];!rst_ni");
    sync_stage3 = add_group("gate", "u_sync.u_cg_stage3", "stage_q[3];!rst_ni");
    sync_crossing = add_group("gate", "u_sync.u_cg_crossing", "stage_q[2];crossing_busy");
    sync_exit = add_group("gate", "u_sync.u_cg_exit", "stage_q[1];stage_q[2];stage_q[3];stage_q[4]");
    sync_phase = add_group("gate", "u_sync.u_cg_phase", "stage_q[4];stage_q[5];stage_q[6]");
    sync_level = add_group("gate", "u_sync.u_cg_level", "level_write;level_update;level_check;!rst_ni");
    sync_grid = add_group("gate", "u_sync.u_cg_grid", "stage_q[5];stage_q[6]");

    trn_sequence = add_group("gate", "u_trn.u_cg_sequence", "PASS_ALIGN;PASS_RUN");
    trn_status = add_group("gate", "u_trn.u_cg_status", "done_event;abort_end;discard");
    trn_port0 = add_group("gate", "u_trn.g_bank[0].u_cg_port", "host_bank[0];cap_bank_go[0];train_bank_go[0]");
    trn_port1 = add_group("gate", "u_trn.g_bank[1].u_cg_port", "host_bank[1];cap_bank_go[1];train_bank_go[1]");
    trn_ref_port = add_group("gate", "u_trn.u_cg_ref_port", "host_ref;train_ref_read");
    trn_trap0 = add_group("gate", "u_trn.g_stage[0].u_cg_trap", "trap_clear;trap_shift");
    trn_trap1 = add_group("gate", "u_trn.g_stage[1].u_cg_trap", "trap_clear;trap_shift");
    trn_trap_out = add_group("gate", "u_trn.u_cg_trap_out", "trap_narrow at step 12;trap_narrow at step 20");
    trn_history = add_group("gate", "u_trn.u_cg_history", "run && tap_tag_q[4];run && sample_tag_q[4]");
    trn_operand = add_group("gate", "u_trn.u_cg_operand",
                            "run && tap_tag_q[6];trap_operand, steps 5 to 9;trap_operand, steps 13 to 17");
    trn_acc_i = add_group("gate", "u_trn.u_cg_acc_i",
                          "run && mac_tag_q[2];trap_accumulate, steps 7 to 11;trap_accumulate, steps 15 to 19");
    trn_acc_q = add_group("gate", "u_trn.u_cg_acc_q", "trap_accumulate, steps 7 to 11;trap_accumulate, steps 15 to 19");
    trn_loop = add_group("gate", "u_trn.u_cg_loop", "reference_load;output_load");
    store_request = add_group("gate", "u_trn.u_store.u_cg_request", "burst_read;host_go_i;train_read_i;train_write_i");

    trap0_operand = add_group("gate", "u_trap.u_stage0.u_cg_operand", "step_q[0];step_q[1];step_q[2];step_q[3];step_q[4]");
    trap0_product = add_group("gate", "u_trap.u_stage0.u_cg_product", "step_q[1];step_q[2];step_q[3];step_q[4];step_q[5]");
    trap0_accumulator = add_group("gate", "u_trap.u_stage0.u_cg_accumulator",
                                  "step_q[2];step_q[3];step_q[4];step_q[5];step_q[6]");
    trap1_operand = add_group("gate", "u_trap.u_stage1.u_cg_operand", "step_q[0];step_q[1];step_q[2];step_q[3];step_q[4]");
    trap1_product = add_group("gate", "u_trap.u_stage1.u_cg_product", "step_q[1];step_q[2];step_q[3];step_q[4];step_q[5]");
    trap1_accumulator = add_group("gate", "u_trap.u_stage1.u_cg_accumulator",
                                  "step_q[2];step_q[3];step_q[4];step_q[5];step_q[6]");
    farrow_operand = add_group("gate", "u_farrow.u_cg_operand", "stage_q[1];stage_q[3];stage_q[5]");
    farrow_product = add_group("gate", "u_farrow.u_cg_product", "stage_q[2];stage_q[4];stage_q[6]");
    regs_result = add_group("gate", "u_regs.u_cg_result", "DECODE;BUS_WAIT;MEMORY");

    // Inner load conditions, in the order of each if chain
    levels = add_group("load", "u_sync tip and black levels",
                       {"SLICE_LEVEL write;line update, tip;line update, black from tip;line update, black step;",
                        "line update, no load;stage 6 check, black_beyond reload;stage 6 check, no reload;",
                        "other register write, no load"});
    line_phase = add_group("load", "u_sync phase_q and skew_q",
                           {"stage 4 snap;stage 4 step;stage 5 mid-point;stage 5, no load;stage 6 middle_held;",
                            "stage 6, no load"});
    agc_gain = add_group("load", "u_agc gain_q",
                         {"AGC_GAIN write;line update, down;line update, up;line update, hold;",
                          "line start without update"});
    acc_i = add_group("load", "u_trn acc_i_q", "pre-pass first term;pre-pass add;MAC first product;MAC add");
    trap_state = add_group("load", "u_trn trap state", "clear at a window start;stage 0 shift;stage 1 shift");
    result = add_group("load", "u_regs result_q",
                       {"DECODE, global register;DECODE, WINDOW_SELECT;DECODE, WINDOW_POINTER;",
                        "DECODE, past WINDOW_DATA;DECODE, no load;BUS_WAIT, bus data;BUS_WAIT, first cycle;",
                        "MEMORY, memory data;MEMORY, waiting"});
    collisions = add_group("collision", "collisions",
                           {"SLICE_LEVEL write at stage 5 of a line start;",
                            "SLICE_LEVEL write at stage 6 of a line start;AGC_GAIN write at a line update;",
                            "LOOP_GAIN write in stage 6;LOOP_GAIN write in stage 7;",
                            "LOOP_GAIN write in the cycle after stage 7"});
  end

  // GATE TERMS
  always @(posedge lockstep_tb.clk_core) begin
    tally(cpll_host, bits(`HITS_CPLL.reg_wr_i, !`HITS_CPLL.rst_ni), `HITS_CPLL.u_cg_host.enable_i, 1'b1);
    tally(cpll_detect, bits(`HITS_CPLL.x_valid_i, !`HITS_CPLL.rst_ni), `HITS_CPLL.u_cg_detect.enable_i, 1'b1);
    tally(cpll_integ, bits(!`HITS_CPLL.loop_enable, `HITS_CPLL.error_valid_q && !`HITS_CPLL.below_q,
                           !`HITS_CPLL.rst_ni), `HITS_CPLL.u_cg_integ.enable_i, 1'b1);
    tally(cpll_prop, bits(`HITS_CPLL.error_valid_q, `HITS_CPLL.host_written_q, !`HITS_CPLL.rst_ni),
          `HITS_CPLL.u_cg_prop.enable_i, 1'b1);
    tally(cpll_sum, bits(`HITS_CPLL.prop_loaded_q, `HITS_CPLL.integ_loaded_q, !`HITS_CPLL.rst_ni),
          `HITS_CPLL.u_cg_sum.enable_i, 1'b1);
    tally(cpll_freq, bits(`HITS_CPLL.sum_loaded_q, `HITS_CPLL.host_written_q, !`HITS_CPLL.rst_ni),
          `HITS_CPLL.u_cg_freq.enable_i, 1'b1);
    tally(cpll_polarity, bits(`HITS_CPLL.x_valid_i, !`HITS_CPLL.loop_enable, !`HITS_CPLL.polarity_enable,
                              !`HITS_CPLL.rst_ni), `HITS_CPLL.u_cg_polarity.enable_i, 1'b1);

    tally(sync_config, bits(`HITS_SYNC.reg_wr_i, !`HITS_SYNC.rst_ni), `HITS_SYNC.u_cg_config.enable_i, 1'b1);
    tally(sync_divider, bits(`HITS_SYNC.divide_start_q, `HITS_SYNC.divide_busy, !`HITS_SYNC.rst_ni),
          `HITS_SYNC.u_cg_divider.enable_i, 1'b1);
    tally(sync_stage1, bits(`HITS_SYNC.stage_q[1], !`HITS_SYNC.rst_ni), `HITS_SYNC.u_cg_stage1.enable_i, 1'b1);
    tally(sync_stage2, bits(`HITS_SYNC.stage_q[2], !`HITS_SYNC.rst_ni), `HITS_SYNC.u_cg_stage2.enable_i, 1'b1);
    tally(sync_stage3, bits(`HITS_SYNC.stage_q[3], !`HITS_SYNC.rst_ni), `HITS_SYNC.u_cg_stage3.enable_i, 1'b1);
    tally(sync_crossing, bits(`HITS_SYNC.stage_q[2], `HITS_SYNC.crossing_busy), `HITS_SYNC.u_cg_crossing.enable_i,
          1'b1);
    tally(sync_exit, bits(`HITS_SYNC.stage_q[1], `HITS_SYNC.stage_q[2], `HITS_SYNC.stage_q[3], `HITS_SYNC.stage_q[4]),
          `HITS_SYNC.u_cg_exit.enable_i, 1'b1);
    tally(sync_phase, bits(`HITS_SYNC.stage_q[4], `HITS_SYNC.stage_q[5], `HITS_SYNC.stage_q[6]),
          `HITS_SYNC.u_cg_phase.enable_i, 1'b1);
    tally(sync_level, bits(`HITS_SYNC.level_write, `HITS_SYNC.level_update, `HITS_SYNC.level_check,
                           !`HITS_SYNC.rst_ni), `HITS_SYNC.u_cg_level.enable_i, 1'b1);
    tally(sync_grid, bits(`HITS_SYNC.stage_q[5], `HITS_SYNC.stage_q[6]), `HITS_SYNC.u_cg_grid.enable_i, 1'b1);

    tally(trn_sequence, bits(`HITS_TRN.pass_state_q == PASS_ALIGN, `HITS_TRN.pass_state_q == PASS_RUN),
          `HITS_TRN.u_cg_sequence.enable_i, 1'b1);
    tally(trn_status, bits(`HITS_TRN.done_event, `HITS_TRN.abort_end, `HITS_TRN.discard),
          `HITS_TRN.u_cg_status.enable_i, 1'b1);
    tally(trn_port0, bits(`HITS_TRN.host_bank[0], `HITS_TRN.cap_bank_go[0], `HITS_TRN.train_bank_go[0]),
          `HITS_TRN.g_bank[0].u_cg_port.enable_i, 1'b1);
    tally(trn_port1, bits(`HITS_TRN.host_bank[1], `HITS_TRN.cap_bank_go[1], `HITS_TRN.train_bank_go[1]),
          `HITS_TRN.g_bank[1].u_cg_port.enable_i, 1'b1);
    tally(trn_ref_port, bits(`HITS_TRN.host_ref, `HITS_TRN.train_ref_read), `HITS_TRN.u_cg_ref_port.enable_i, 1'b1);
    tally(trn_trap0, bits(`HITS_TRN.trap_clear, `HITS_TRN.g_stage[0].trap_shift),
          `HITS_TRN.g_stage[0].u_cg_trap.enable_i, 1'b1);
    tally(trn_trap1, bits(`HITS_TRN.trap_clear, `HITS_TRN.g_stage[1].trap_shift),
          `HITS_TRN.g_stage[1].u_cg_trap.enable_i, 1'b1);
    tally(trn_trap_out, bits(`HITS_TRN.trap_narrow && `HITS_TRN.step_q == 7'd12,
                             `HITS_TRN.trap_narrow && `HITS_TRN.step_q == 7'd20),
          `HITS_TRN.u_cg_trap_out.enable_i, 1'b1);
    tally(trn_history, bits(`HITS_TRN.run && `HITS_TRN.tap_tag_q[4], `HITS_TRN.run && `HITS_TRN.sample_tag_q[4]),
          `HITS_TRN.u_cg_history.enable_i, 1'b1);
    tally(trn_operand, bits(`HITS_TRN.run && `HITS_TRN.tap_tag_q[6], `HITS_TRN.trap_operand && !`HITS_TRN.trap_stage,
                            `HITS_TRN.trap_operand && `HITS_TRN.trap_stage), `HITS_TRN.u_cg_operand.enable_i, 1'b1);
    tally(trn_acc_i, bits(`HITS_TRN.run && `HITS_TRN.mac_tag_q[2],
                          `HITS_TRN.trap_accumulate && `HITS_TRN.step_q <= 7'd11,
                          `HITS_TRN.trap_accumulate && `HITS_TRN.step_q >= 7'd15), `HITS_TRN.u_cg_acc_i.enable_i, 1'b1);
    tally(trn_acc_q, bits(`HITS_TRN.trap_accumulate && `HITS_TRN.step_q <= 7'd11,
                          `HITS_TRN.trap_accumulate && `HITS_TRN.step_q >= 7'd15), `HITS_TRN.u_cg_acc_q.enable_i, 1'b1);
    tally(trn_loop, bits(`HITS_TRN.reference_load, `HITS_TRN.output_load), `HITS_TRN.u_cg_loop.enable_i, 1'b1);
    tally(store_request, bits(`HITS_STORE.burst_read, `HITS_STORE.host_go_i, `HITS_STORE.train_read_i,
                              `HITS_STORE.train_write_i), `HITS_STORE.u_cg_request.enable_i, 1'b1);

    tally(trap0_operand, bits(`HITS_TRAP0.step_q[0], `HITS_TRAP0.step_q[1], `HITS_TRAP0.step_q[2],
                              `HITS_TRAP0.step_q[3], `HITS_TRAP0.step_q[4]), `HITS_TRAP0.u_cg_operand.enable_i, 1'b1);
    tally(trap0_product, bits(`HITS_TRAP0.step_q[1], `HITS_TRAP0.step_q[2], `HITS_TRAP0.step_q[3],
                              `HITS_TRAP0.step_q[4], `HITS_TRAP0.step_q[5]), `HITS_TRAP0.u_cg_product.enable_i, 1'b1);
    tally(trap0_accumulator, bits(`HITS_TRAP0.step_q[2], `HITS_TRAP0.step_q[3], `HITS_TRAP0.step_q[4],
                                  `HITS_TRAP0.step_q[5], `HITS_TRAP0.step_q[6]),
          `HITS_TRAP0.u_cg_accumulator.enable_i, 1'b1);
    tally(trap1_operand, bits(`HITS_TRAP1.step_q[0], `HITS_TRAP1.step_q[1], `HITS_TRAP1.step_q[2],
                              `HITS_TRAP1.step_q[3], `HITS_TRAP1.step_q[4]), `HITS_TRAP1.u_cg_operand.enable_i, 1'b1);
    tally(trap1_product, bits(`HITS_TRAP1.step_q[1], `HITS_TRAP1.step_q[2], `HITS_TRAP1.step_q[3],
                              `HITS_TRAP1.step_q[4], `HITS_TRAP1.step_q[5]), `HITS_TRAP1.u_cg_product.enable_i, 1'b1);
    tally(trap1_accumulator, bits(`HITS_TRAP1.step_q[2], `HITS_TRAP1.step_q[3], `HITS_TRAP1.step_q[4],
                                  `HITS_TRAP1.step_q[5], `HITS_TRAP1.step_q[6]),
          `HITS_TRAP1.u_cg_accumulator.enable_i, 1'b1);
    tally(farrow_operand, bits(`HITS_FARROW.stage_q[1], `HITS_FARROW.stage_q[3], `HITS_FARROW.stage_q[5]),
          `HITS_FARROW.u_cg_operand.enable_i, 1'b1);
    tally(farrow_product, bits(`HITS_FARROW.stage_q[2], `HITS_FARROW.stage_q[4], `HITS_FARROW.stage_q[6]),
          `HITS_FARROW.u_cg_product.enable_i, 1'b1);
    tally(regs_result, bits(`HITS_REGS.state_q == REGS_DECODE, `HITS_REGS.state_q == REGS_BUS_WAIT,
                            `HITS_REGS.state_q == REGS_MEMORY), `HITS_REGS.u_cg_result.enable_i, 1'b1);
  end

  // LOAD CONDITIONS
  logic slice_write;
  logic level_update;
  logic level_check;
  logic black_from_tip;
  logic black_step;
  logic middle_load;
  logic gain_write;
  logic gain_update;
  logic mac_load;
  logic decode;
  logic own;
  logic [9:0] address;

  assign slice_write = `HITS_SYNC.level_write && `HITS_SYNC.reg_addr_i == ADDR_SLICE_LEVEL;
  assign level_update = `HITS_SYNC.level_update;
  assign level_check = `HITS_SYNC.level_check;
  assign black_from_tip = `HITS_SYNC.window_seen_q && !`HITS_SYNC.outside_seen_q;
  assign black_step = !black_from_tip && `HITS_SYNC.window_seen_q
                      && `HITS_SYNC.window_extreme_q != `HITS_SYNC.line_extreme_q && !`HITS_SYNC.pulse_seen_q;
  assign middle_load = `HITS_SYNC.run_end_q && `HITS_SYNC.sync_like && !`HITS_SYNC.lock_q;
  assign gain_write = `HITS_AGC.reg_wr_i && `HITS_AGC.reg_addr_i == ADDR_AGC_GAIN;
  assign gain_update = `HITS_AGC.valid_q && `HITS_AGC.line_start_q && `HITS_AGC.enable_q && `HITS_AGC.seen_q;
  assign mac_load = `HITS_TRN.run && `HITS_TRN.mac_tag_q[2] && !`HITS_TRN.trap_accumulate;
  assign decode = `HITS_REGS.state_q == REGS_DECODE;
  assign own = `HITS_REGS.own_access;
  assign address = `HITS_REGS.addr_q;

  always @(posedge lockstep_tb.clk_core) begin
    if (`HITS_SYNC.rst_ni) begin
      tally(levels, bits(slice_write,
                         !slice_write && level_update && `HITS_SYNC.line_seen_q,
                         !slice_write && level_update && black_from_tip,
                         !slice_write && level_update && black_step,
                         !slice_write && level_update && !`HITS_SYNC.line_seen_q && !black_from_tip && !black_step,
                         !slice_write && !level_update && level_check && `HITS_SYNC.black_beyond,
                         !slice_write && !level_update && level_check && !`HITS_SYNC.black_beyond,
                         `HITS_SYNC.level_write && !slice_write && !level_update && !level_check), 1'bx, 1'b0);
      tally(line_phase, bits(`HITS_SYNC.stage_q[4] && `HITS_SYNC.snap,
                             `HITS_SYNC.stage_q[4] && !`HITS_SYNC.snap,
                             `HITS_SYNC.stage_q[5] && middle_load,
                             `HITS_SYNC.stage_q[5] && !middle_load,
                             `HITS_SYNC.stage_q[6] && `HITS_SYNC.middle_held,
                             `HITS_SYNC.stage_q[6] && !`HITS_SYNC.middle_held), 1'bx, 1'b0);
      tally(collisions, bits(slice_write && level_update,
                             slice_write && level_check,
                             gain_write && gain_update,
                             `HITS_SYNC.loop_gain_write && `HITS_SYNC.stage_q[6],
                             `HITS_SYNC.loop_gain_write && `HITS_SYNC.stage_q[7],
                             `HITS_SYNC.loop_gain_write && `HITS_SYNC.rounding_late_q), 1'bx, 1'b0);
      tally(agc_gain, bits(gain_write,
                           !gain_write && gain_update && `HITS_AGC.above,
                           !gain_write && gain_update && !`HITS_AGC.above && `HITS_AGC.below,
                           !gain_write && gain_update && !`HITS_AGC.above && !`HITS_AGC.below,
                           !gain_write && `HITS_AGC.valid_q && `HITS_AGC.line_start_q && !gain_update), 1'bx, 1'b0);
      tally(acc_i, bits(`HITS_TRN.trap_accumulate && `HITS_TRN.trap_first_term,
                        `HITS_TRN.trap_accumulate && !`HITS_TRN.trap_first_term,
                        mac_load && `HITS_TRN.mac_first_q[2],
                        mac_load && !`HITS_TRN.mac_first_q[2]), 1'bx, 1'b0);
      tally(trap_state, bits(`HITS_TRN.trap_clear, `HITS_TRN.g_stage[0].trap_shift, `HITS_TRN.g_stage[1].trap_shift),
            1'bx, 1'b0);
      tally(result, bits(decode && own,
                         decode && !own && address == 10'h100,
                         decode && !own && address == 10'h101,
                         decode && !own && address > 10'h102,
                         decode && !own && address != 10'h100 && address != 10'h101 && address <= 10'h102,
                         `HITS_REGS.state_q == REGS_BUS_WAIT && `HITS_REGS.bus_wait_q,
                         `HITS_REGS.state_q == REGS_BUS_WAIT && !`HITS_REGS.bus_wait_q,
                         `HITS_REGS.state_q == REGS_MEMORY && `HITS_REGS.mem_done_q,
                         `HITS_REGS.state_q == REGS_MEMORY && !`HITS_REGS.mem_done_q), 1'bx, 1'b0);
    end
  end

endmodule

`undef HITS_CPLL
`undef HITS_SYNC
`undef HITS_TRN
`undef HITS_STORE
`undef HITS_AGC
`undef HITS_FARROW
`undef HITS_REGS
`undef HITS_TRAP0
`undef HITS_TRAP1
