// Unit sequencer
module tqr_seq
  import tqr_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n_sync,
  input  logic       scan_en,

  // Descriptors
  input  logic       desc_push,
  input  desc_t      desc_data,
  output logic [3:0] ring_free,
  output logic       error_event,

  // Sample queue
  output logic       smp_unit_valid,
  output logic       smp_unit_drain,
  output logic [7:0] smp_unit_base,
  output logic [1:0] smp_unit_wcode,
  output logic [1:0] smp_unit_hcode,
  input  logic       smp_unit_done,

  // Pass starts
  output logic       row_start,
  output logic       column_start,
  output logic       first_start,
  output logic       second_start,
  output logic       start_buffer,
  output fwd_unit_t  fwd_unit,
  output inv_unit_t  inv_unit,
  input  logic [3:0] pass_busy,
  input  logic [3:0] pass_finishing,
  input  logic [3:0] pass_drained,

  // Bank ownership
  output logic [7:0] bank_readable,
  output logic [7:0] bank_writing,
  input  logic [7:0] bank_read,
  input  logic [7:0] bank_read_last,
  input  logic [7:0] bank_write_last,
  input  logic       coef_error_sent,

  // Reconstruction hand-off
  output logic       unit_valid,
  input  logic       unit_ready,
  output logic       unit_error,
  output logic [7:0] unit_tag,
  output logic [1:0] unit_wcode,
  output logic [1:0] unit_hcode,
  output logic [4:0] unit_x0,
  output logic [4:0] unit_y0,
  output logic [2:0] unit_log2w,
  output logic [2:0] unit_log2h,
  output logic [7:0] unit_base,
  input  logic       unit_done
);

  localparam int RING = 8;

  // Ring entry, with the pass parameters worked out at acceptance
  typedef struct packed {
    logic       error;
    logic       reuse;
    logic [1:0] width_code;
    logic [1:0] height_code;
    region_t    region;
    logic [1:0] kernel_h;
    logic [1:0] kernel_v;
    logic [6:0] qp;
    logic [8:0] deadzone;
    logic       parity_enable;
    logic       parity_odd;
    logic [7:0] tag;
  } entry_t;

  // Ring
  entry_t     entry [RING];
  logic [RING-1:0] entry_valid;
  logic [RING-1:0] entry_based;
  logic [1:0] entry_slot [RING];
  logic [3:0] entry_mask [RING];
  logic [2:0] entry_source [RING];
  logic [RING-1:0] entry_sampled;
  logic [RING-1:0] entry_row_started;
  logic [RING-1:0] entry_first_started;

  // Pointers, with a wrap bit
  logic [3:0] tail;
  logic [3:0] head;
  logic [3:0] sample_pointer;
  logic [3:0] fwd_pointer;
  logic [3:0] inv_pointer;
  logic [3:0] recon_pointer;
  logic [3:0] count;

  // Held unit
  logic       held_valid;
  logic [1:0] held_width_code;
  logic [1:0] held_height_code;
  logic [2:0] held_index;
  logic       held_based;
  logic [1:0] held_slot;
  logic [3:0] held_mask;

  // Acceptance
  logic [2:0] push_code;
  logic       push_legal;
  entry_t     push_entry;
  logic       retire;

  // Slot allocation
  logic [2:0] sample_index;
  logic       sample_pending;
  logic [3:0] slots_busy_next;
  logic [3:0] slots_busy;
  logic [1:0] slots_needed;
  logic       allocate;
  logic       allocate_ok;
  logic [1:0] allocate_slot;
  logic [3:0] allocate_mask;
  logic       push_bypass;
  logic [RING-1:0] allocate_to;
  logic       slot_write;
  logic       slot_clk;

  // Forward sequencing
  logic       fwd_phase;
  logic       fwd_buffer;
  logic [2:0] fwd_index;
  logic       fwd_pending;
  logic       fwd_ready;
  logic       fwd_skip;
  logic       fwd_engine_free;

  // Inverse sequencing
  logic       inv_phase;
  logic [2:0] inv_index;
  logic [3:0] inv_pointer_next;
  logic       inv_pending;
  logic       inv_moved;
  logic       error_start;
  logic       inverse_free;

  // Bank ownership
  bank_state_t bank_state [8];
  logic [7:0] bank_free_next;
  logic [7:0] bank_claim;

  // Reconstruction hand-off
  logic       entry_pushed;
  logic       slot_allocated;
  logic       recon_moved;
  logic       inv_unit_clk;
  logic       unit_clk;
  logic [2:0] recon_index;
  logic       recon_pending;
  logic       recon_ok;
  logic [3:0] error_beats;
  logic       hand_error;

  // Check a gated register against what its always-clocked form would load, in every cycle that its gate
  // is shut. The check starts a cycle after reset, because a two-state simulation starts with the
  // synchronizer reading released for one edge, over registers that no reset has reached.
  property held_while_shut(logic enable, logic same);
    @(posedge clk) disable iff (!rst_n_sync || scan_en) $past(rst_n_sync) && !enable |-> same;
  endproperty

  // Check each new descriptor against the held unit
  assign push_code = legality_code(desc_data.width_code, desc_data.height_code, desc_data.split_kind,
                                   desc_data.split_dir, desc_data.qp, desc_data.intra, desc_data.implicit,
                                   desc_data.implicit_en, desc_data.reuse, held_valid, held_width_code,
                                   held_height_code);
  assign push_legal = (push_code == 3'd0);

  always_comb begin
    push_entry.error = !push_legal;
    push_entry.reuse = desc_data.reuse;
    push_entry.width_code = desc_data.width_code;
    push_entry.height_code = desc_data.height_code;
    push_entry.region = unit_region(desc_data.width_code, desc_data.height_code, desc_data.split_kind,
                                    desc_data.split_dir, desc_data.split_pos);
    push_entry.kernel_h = horizontal_kernel(desc_data.width_code, desc_data.split_kind, desc_data.split_dir,
                                            desc_data.split_pos, desc_data.implicit);
    push_entry.kernel_v = vertical_kernel(desc_data.height_code, desc_data.split_kind, desc_data.split_dir,
                                          desc_data.split_pos, desc_data.implicit);
    push_entry.qp = desc_data.qp;
    push_entry.deadzone = desc_data.intra ? desc_data.dz_intra : desc_data.dz_inter;
    push_entry.parity_enable = parity_enable(desc_data.split_kind, desc_data.intra, desc_data.implicit_en);

    // DST-VII both ways asks for an odd nonzero count
    push_entry.parity_odd = desc_data.implicit;
    push_entry.tag = desc_data.tag;
  end

  // Count the entries in use
  assign retire = unit_done;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      count <= 4'd0;
      ring_free <= 4'd0;
      error_event <= 1'b0;
    end else begin
      count <= count + {3'd0, desc_push} - {3'd0, retire};
      ring_free <= 4'd8 - (count + {3'd0, desc_push} - {3'd0, retire});
      error_event <= desc_push && !push_legal;
    end
  end

  // Keep the last legal new unit as the held unit
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      held_valid <= 1'b0;
      held_based <= 1'b0;
      held_mask <= 4'd0;
    end else if (desc_push && push_legal && !desc_data.reuse) begin
      held_valid <= 1'b1;
      held_width_code <= desc_data.width_code;
      held_height_code <= desc_data.height_code;
      held_index <= tail[2:0];
      held_based <= 1'b0;
      held_mask <= 4'd0;
    end else if (allocate && held_valid && !held_based && held_index == sample_index) begin
      held_based <= 1'b1;
      held_slot <= allocate_slot;
      held_mask <= allocate_mask;
    end
  end

  // Find the slots in use: those of the held unit and of every live unit
  // The register lags by a cycle. That only holds a freed slot a cycle longer, because the next
  // allocation waits at least for the beats of the unit that took the last one.
  always_comb begin
    slots_busy_next = held_mask;
    for (int index = 0; index < RING; index++) begin
      if (entry_valid[index] && entry_based[index] && !entry[index].error) begin
        slots_busy_next = slots_busy_next | entry_mask[index];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      slots_busy <= 4'b1111;
    end else begin
      slots_busy <= slots_busy_next;
    end
  end

  assign sample_index = sample_pointer[2:0];
  assign sample_pending = (sample_pointer != tail);
  assign slots_needed = slot_code(entry[sample_index].width_code, entry[sample_index].height_code);

  always_comb begin
    allocate_ok = 1'b0;
    allocate_slot = 2'd0;
    allocate_mask = 4'd0;
    case (slots_needed)
      2'd0: begin
        for (int slot = 3; slot >= 0; slot--) begin
          if (!slots_busy[slot]) begin
            allocate_ok = 1'b1;
            allocate_slot = 2'(slot);
            allocate_mask = 4'd1 << slot;
          end
        end
      end
      2'd1: begin
        if (slots_busy[1:0] == 2'b00) begin
          allocate_ok = 1'b1;
          allocate_slot = 2'd0;
          allocate_mask = 4'b0011;
        end else if (slots_busy[3:2] == 2'b00) begin
          allocate_ok = 1'b1;
          allocate_slot = 2'd2;
          allocate_mask = 4'b1100;
        end
      end
      default: begin
        if (slots_busy == 4'b0000) begin
          allocate_ok = 1'b1;
          allocate_slot = 2'd0;
          allocate_mask = 4'b1111;
        end
      end
    endcase
  end

  // Allocate when a legal new unit reaches the head of the sample queue
  assign allocate = !smp_unit_valid && sample_pending && !entry[sample_index].reuse &&
                    !entry[sample_index].error && allocate_ok;

  // Serve the sample queue: skip reuses, drain rejected units, and hand slots to legal new units
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      smp_unit_valid <= 1'b0;
      smp_unit_drain <= 1'b0;
      sample_pointer <= 4'd0;
    end else if (smp_unit_valid) begin
      if (smp_unit_done) begin
        smp_unit_valid <= 1'b0;
        sample_pointer <= sample_pointer + 4'd1;
      end
    end else if (sample_pending) begin
      if (entry[sample_index].reuse) begin
        sample_pointer <= sample_pointer + 4'd1;
      end else if (entry[sample_index].error || allocate) begin
        smp_unit_valid <= 1'b1;
        smp_unit_drain <= entry[sample_index].error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!smp_unit_valid) begin
      smp_unit_base <= {allocate_slot, 6'd0};
      smp_unit_wcode <= entry[sample_index].width_code;
      smp_unit_hcode <= entry[sample_index].height_code;
    end
  end

  // Pass a reuse accepted in the allocation cycle of its held unit that unit's slots directly
  assign push_bypass = allocate && held_valid && !held_based && held_index == sample_index;

  // Write the ring
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      entry_valid <= '0;
      entry_based <= '0;
      entry_sampled <= '0;
      entry_row_started <= '0;
      entry_first_started <= '0;
    end else begin

      // Propagate a new allocation to its unit and to the reuses waiting for it
      for (int index = 0; index < RING; index++) begin
        if (allocate_to[index]) begin
          entry_based[index] <= 1'b1;
        end
      end

      // Mark the new unit whose beats are all taken: written, or drained for a rejected unit
      if (smp_unit_valid && smp_unit_done) begin
        entry_sampled[sample_index] <= 1'b1;
      end

      // Mark the pass starts
      if (row_start) begin
        entry_row_started[fwd_index] <= 1'b1;
      end
      if (first_start && !error_start) begin
        entry_first_started[inv_index] <= 1'b1;
      end

      // Free the oldest entry when its last reconstruction beat leaves
      if (retire) begin
        entry_valid[head[2:0]] <= 1'b0;
      end

      // Take a new descriptor
      if (desc_push) begin
        entry_valid[tail[2:0]] <= 1'b1;
        entry_sampled[tail[2:0]] <= 1'b0;
        entry_row_started[tail[2:0]] <= 1'b0;
        entry_first_started[tail[2:0]] <= 1'b0;
        entry_based[tail[2:0]] <= desc_data.reuse && push_legal && (held_based || push_bypass);
      end

    end
  end

  // Find the entries that a new allocation reaches: its unit and the reuses waiting for it
  always_comb begin
    for (int index = 0; index < RING; index++) begin
      allocate_to[index] = allocate && (index == int'(sample_index) ||
                                        (entry_valid[index] && entry[index].reuse && !entry[index].error &&
                                         !entry_based[index] && entry_source[index] == sample_index));
    end
  end

  // Clock the slots of the ring only in cycles that push or allocate
  assign slot_write = desc_push || allocate;

  tqr_clock_gate u_slot_gate (
    .clk         (clk),
    .enable      (slot_write || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (slot_clk)
  );

  always_ff @(posedge slot_clk) begin
    if (rst_n_sync) begin
      for (int index = 0; index < RING; index++) begin
        if (allocate_to[index]) begin
          entry_slot[index] <= allocate_slot;
          entry_mask[index] <= allocate_mask;
        end
      end
      if (desc_push) begin
        entry_slot[tail[2:0]] <= held_based ? held_slot : allocate_slot;
        entry_mask[tail[2:0]] <= held_based ? held_mask : allocate_mask;
      end
    end
  end

  // Check that no slot or mask is written while the gate is shut. A release changes no mask, only
  // entry_valid and held_mask, which are clocked in every cycle.
  slots_held : assert property (held_while_shut(u_slot_gate.enable, !desc_push && allocate_to == '0));

  // Clock each entry only in the cycle that pushes a descriptor into it. The always-clocked entry and
  // source loaded only on that push too, so the gate drops no load and needs no check of its own.
  for (genvar index = 0; index < RING; index++) begin : g_entry
    logic       push_here;
    logic       entry_clk;
    entry_t     entry_data;
    logic [2:0] source_data;

    assign push_here = desc_push && tail[2:0] == 3'(index);

    tqr_clock_gate u_gate (
      .clk         (clk),
      .enable      (push_here || !rst_n_sync),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (push_here) begin
        entry_data <= push_entry;
      end
      if (rst_n_sync && push_here) begin
        source_data <= held_index;
      end
    end

    assign entry[index] = entry_data;
    assign entry_source[index] = source_data;
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      tail <= 4'd0;
      head <= 4'd0;
    end else begin
      if (desc_push) begin
        tail <= tail + 4'd1;
      end
      if (retire) begin
        head <= head + 4'd1;
      end
    end
  end

  // Work out which banks a producer may claim now
  // The first pass may claim Y in the cycle of the second pass's last read, so that the inverse engine
  // turns without a gap. Other claims wait for the state flop, which costs no cycle in a stream and
  // keeps the read decode off the start paths.
  always_comb begin
    for (int bank = 0; bank < 8; bank++) begin
      bank_free_next[bank] = (bank_state[bank] == BANK_FREE) || (bank >= BANK_Y0 && bank_read_last[bank]);
      bank_readable[bank] = (bank_state[bank] == BANK_FULL) || (bank_state[bank] == BANK_READING);
      bank_writing[bank] = (bank_state[bank] == BANK_WRITING);
    end
  end

  // Forward engine: row pass then column pass of each legal unit, in unit order
  assign fwd_index = fwd_pointer[2:0];
  assign fwd_pending = (fwd_pointer != tail);
  assign fwd_ready = entry[fwd_index].reuse ? entry_based[fwd_index] :
                     (entry_sampled[fwd_index] ||
                      (smp_unit_valid && smp_unit_done && sample_index == fwd_index));
  assign fwd_engine_free = !pass_busy[PASS_COLUMN] || pass_finishing[PASS_COLUMN];
  assign fwd_skip = !fwd_phase && fwd_pending && entry[fwd_index].error;

  assign row_start = !fwd_phase && fwd_pending && !entry[fwd_index].error && fwd_ready &&
                     bank_free_next[2 * fwd_buffer] && bank_free_next[2 * fwd_buffer + 1] &&
                     pass_drained[PASS_ROW] && fwd_engine_free;

  assign column_start = fwd_phase && (!pass_busy[PASS_ROW] || pass_finishing[PASS_ROW]) &&
                        pass_drained[PASS_COLUMN] && bank_free_next[BANK_X0] &&
                        bank_free_next[BANK_X0 + 1];

  assign start_buffer = fwd_buffer;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      fwd_phase <= 1'b0;
      fwd_buffer <= 1'b0;
      fwd_pointer <= 4'd0;
    end else if (fwd_skip) begin
      fwd_pointer <= fwd_pointer + 4'd1;
    end else if (row_start || column_start) begin
      fwd_phase <= row_start;
      if (column_start) begin
        fwd_buffer <= !fwd_buffer;
        fwd_pointer <= fwd_pointer + 4'd1;
      end
    end
  end

  always_comb begin
    fwd_unit.base = {entry_slot[fwd_index], 6'd0};
    fwd_unit.width_code = entry[fwd_index].width_code;
    fwd_unit.region = entry[fwd_index].region;
    fwd_unit.kernel_h = entry[fwd_index].kernel_h;
    fwd_unit.kernel_v = entry[fwd_index].kernel_v;
    fwd_unit.qp = entry[fwd_index].qp;
    fwd_unit.deadzone = entry[fwd_index].deadzone;
    fwd_unit.parity_enable = entry[fwd_index].parity_enable;
    fwd_unit.parity_odd = entry[fwd_index].parity_odd;
  end

  // Inverse engine: first pass then second pass, after the unit's row pass has started;
  // a rejected unit only sends its error beat through the first pass
  assign inv_index = inv_pointer[2:0];
  assign inverse_free = !pass_busy[PASS_SECOND] || pass_finishing[PASS_SECOND];
  assign error_start = !inv_phase && inv_pending && inv_unit.error && pass_drained[PASS_FIRST];

  assign first_start = error_start ||
                       (!inv_phase && inv_pending && !inv_unit.error &&
                        entry_row_started[inv_index] && pass_drained[PASS_FIRST] && inverse_free &&
                        bank_free_next[BANK_Y0] && bank_free_next[BANK_Y0 + 1]);

  assign second_start = inv_phase && (!pass_busy[PASS_FIRST] || pass_finishing[PASS_FIRST]) &&
                        pass_drained[PASS_SECOND];

  always_comb begin
    inv_pointer_next = inv_pointer;
    if (error_start || second_start) begin
      inv_pointer_next = inv_pointer + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      inv_phase <= 1'b0;
      inv_pointer <= 4'd0;
    end else begin
      inv_pointer <= inv_pointer_next;
      if (first_start && !error_start) begin
        inv_phase <= 1'b1;
      end else if (second_start) begin
        inv_phase <= 1'b0;
      end
    end
  end

  // Register the inverse side's unit, to keep the ring's select off the start paths
  // The copy lags the pointer by a cycle. No start can use a stale copy, because after the pointer
  // moves the second pass has just started or the first pass still drains an error beat.
  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      inv_pending <= 1'b0;
      inv_moved <= 1'b0;
    end else begin
      inv_pending <= (inv_pointer != tail);
      inv_moved <= (inv_pointer_next != inv_pointer);
    end
  end

  // Note the cycles after a push, an allocation, a reset or a move of the reconstruction pointer,
  // the only cycles in which the ring's selected entries can differ from their copies
  always_ff @(posedge clk) begin
    entry_pushed <= desc_push || !rst_n_sync;
    slot_allocated <= rst_n_sync && allocate;
    recon_moved <= rst_n_sync && unit_valid && unit_ready;
  end

  // Copy the inverse side's entry only after its pointer or the ring has moved
  tqr_clock_gate u_inv_unit_gate (
    .clk         (clk),
    .enable      (inv_moved || entry_pushed || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (inv_unit_clk)
  );

  always_ff @(posedge inv_unit_clk) begin
    inv_unit.error <= entry[inv_index].error;
    inv_unit.tag <= entry[inv_index].tag;
    inv_unit.log2w <= entry[inv_index].region.log2w;
    inv_unit.log2h <= entry[inv_index].region.log2h;
    inv_unit.kernel_h <= entry[inv_index].kernel_h;
    inv_unit.kernel_v <= entry[inv_index].kernel_v;
    inv_unit.qp <= entry[inv_index].qp;
  end

  // Check that the copy matches its entry while the gate is shut
  inv_unit_held : assert property (held_while_shut(u_inv_unit_gate.enable,
    inv_unit === {entry[inv_index].error, entry[inv_index].tag, entry[inv_index].region.log2w,
                  entry[inv_index].region.log2h, entry[inv_index].kernel_h, entry[inv_index].kernel_v,
                  entry[inv_index].qp}));

  // Track every transpose bank: claimed by its producer, full after the last write,
  // free after the consumer's last read
  always_comb begin
    bank_claim = 8'd0;
    if (row_start) begin
      bank_claim[2 * fwd_buffer] = 1'b1;
      bank_claim[2 * fwd_buffer + 1] = 1'b1;
    end
    if (column_start) begin
      bank_claim[BANK_X0] = 1'b1;
      bank_claim[BANK_X0 + 1] = 1'b1;
    end
    if (first_start && !error_start) begin
      bank_claim[BANK_Y0] = 1'b1;
      bank_claim[BANK_Y0 + 1] = 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 8; bank++) begin
      if (!rst_n_sync) begin
        bank_state[bank] <= BANK_FREE;
      end else if (bank_claim[bank]) begin
        bank_state[bank] <= BANK_WRITING;
      end else if (bank_write_last[bank]) begin
        bank_state[bank] <= BANK_FULL;
      end else if (bank_read_last[bank]) begin
        bank_state[bank] <= BANK_FREE;
      end else if (bank_read[bank] && bank_state[bank] == BANK_FULL) begin
        bank_state[bank] <= BANK_READING;
      end
    end
  end

  // Hand units to reconstruction in unit order: a legal unit once its first pass has started,
  // a rejected unit once its error beat has left on coef_ and, for a new unit, its last sample beat has
  // been drained. A unit retires only after every earlier one, so the sample queue never falls behind head
  // and its pointer stays among the eight entries that the ring holds.
  assign recon_index = recon_pointer[2:0];
  assign recon_pending = (recon_pointer != tail);
  assign recon_ok = entry[recon_index].error ?
                    (error_beats != 4'd0 && (entry[recon_index].reuse || entry_sampled[recon_index])) :
                    entry_first_started[recon_index];
  assign hand_error = !unit_valid && recon_pending && recon_ok && entry[recon_index].error;

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      error_beats <= 4'd0;
    end else begin
      error_beats <= error_beats + {3'd0, coef_error_sent} - {3'd0, hand_error};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n_sync) begin
      unit_valid <= 1'b0;
      recon_pointer <= 4'd0;
    end else if (unit_valid) begin
      if (unit_ready) begin
        unit_valid <= 1'b0;
        recon_pointer <= recon_pointer + 4'd1;
      end
    end else if (recon_pending && recon_ok) begin
      unit_valid <= 1'b1;
    end
  end

  // Copy the reconstruction side's entry only after its pointer or the ring has moved
  tqr_clock_gate u_unit_gate (
    .clk         (clk),
    .enable      ((!unit_valid && (recon_moved || entry_pushed || slot_allocated)) || !rst_n_sync),
    .test_enable (scan_en),
    .gated_clk   (unit_clk)
  );

  always_ff @(posedge unit_clk) begin
    if (!unit_valid) begin
      unit_error <= entry[recon_index].error;
      unit_tag <= entry[recon_index].tag;
      unit_wcode <= entry[recon_index].width_code;
      unit_hcode <= entry[recon_index].height_code;
      unit_x0 <= {entry[recon_index].region.x0_quad, 2'd0};
      unit_y0 <= {entry[recon_index].region.y0_quad, 2'd0};
      unit_log2w <= entry[recon_index].region.log2w;
      unit_log2h <= entry[recon_index].region.log2h;
      unit_base <= {entry_slot[recon_index], 6'd0};
    end
  end

  // Check that a free copy matches its entry while the gate is shut
  unit_held : assert property (held_while_shut(u_unit_gate.enable, unit_valid ||
    {unit_error, unit_tag, unit_wcode, unit_hcode, unit_x0, unit_y0, unit_log2w, unit_log2h, unit_base} ===
    {entry[recon_index].error, entry[recon_index].tag, entry[recon_index].width_code,
     entry[recon_index].height_code, entry[recon_index].region.x0_quad, 2'd0,
     entry[recon_index].region.y0_quad, 2'd0, entry[recon_index].region.log2w,
     entry[recon_index].region.log2h, entry_slot[recon_index], 6'd0}));

  // Check the ring and the bank ownership rules
  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (!(desc_push && count == 4'd8));
      assert (!(retire && count == 4'd0));
      assert (!(retire && sample_pointer == head));
      assert (4'(sample_pointer - head) <= count);
      assert (!(smp_unit_done && !smp_unit_valid));
      assert (!(row_start && entry[fwd_index].reuse && !entry_based[fwd_index]));
      assert (!((first_start || second_start) && inv_moved));
      for (int bank = 0; bank < 8; bank++) begin
        assert (!(bank_claim[bank] && !bank_free_next[bank]));
        assert (!(bank_write_last[bank] && bank_state[bank] != BANK_WRITING));
        assert (!(bank_read[bank] && !bank_readable[bank]));
      end
    end
  end

endmodule
