`timescale 1ns/1ps

package xfb_model_pkg;

  import xfb_pkg::*;

  localparam int CD = CAPTURE_DWORDS;
  localparam int NC = NUM_COMPONENTS;
  localparam int NB = NUM_BUFFERS;
  localparam int NS = NUM_SLICES;
  localparam int RAW_DWORDS = 3 * 8 + 2;   // three whole vertices and two primitive dwords
  localparam int INF = 32'h7fff_ffff;

  // Writes younger than this at a fabric reset may never have reached a slice SRAM
  localparam longint RESET_UNCERTAIN_CYCLES = 4000;

  localparam int CMD_START = 0;
  localparam int CMD_STOP = 1;
  localparam int CMD_RESTART = 2;

  localparam int CHECK_QUIET = 0;
  localparam int CHECK_RESET = 1;

  typedef bit [31:0] dword_t;

  // RECORDS

  typedef struct packed {
    bit [RAW_DWORDS*32-1:0] raw;        // vertex v dword j at v*8+j, primitive dwords at 24 and 25
    bit [RAW_DWORDS-1:0] unknown;
    bit last;
    bit empty;
    int wg;
    int triangle;
    int conflicts;                       // extra slice cycles from shared banks
    longint release_cycle;
  } result_t;

  typedef struct packed {
    int buffer;
    bit [39:0] addr;
    bit [511:0] data;
    bit [15:0] mask;
    bit [15:0] dontcare;
    int tag;                             // 2i for a flush before result i, 2i+1 for result i
  } beat_t;

  typedef struct packed {
    bit [39:0] addr;
    bit [511:0] data;
    bit [63:0] strb;
    longint cycle;
    int buffer;
  } observed_t;

  typedef struct packed {
    int kind;
    int config_id;
    bit optional;
    int lo;
    int hi;                              // INF until its time bound has passed
    longint t_issue;
    longint t_bound;
  } command_t;

  // The fabric's copy of COMP_SEL as a start set it
  typedef struct packed {
    bit [3*CD-1:0] value;
    longint t_copy;                      // made by this cycle
  } selection_t;

  typedef struct packed {
    longint unsigned generated;
    longint unsigned written;
    int lo;
    int hi;
    longint t_issue;
    longint t_bound;
  } snapshot_t;

  // RANDOM NUMBERS

  class xfb_random;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
      void'(next32());
    endfunction

    function bit [31:0] next32();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return 32'((state * 64'h2545_f491_4f6c_dd1d) >> 32);
    endfunction

    function int range(int lo, int hi);
      if (hi <= lo)
        return lo;
      return lo + int'(next32() % 32'(hi - lo + 1));
    endfunction

    function bit chance(int percent);
      return int'(next32() % 100) < percent;
    endfunction

    function bit [255:0] next256();
      bit [255:0] value;
      for (int k = 0; k < 8; k++)
        value[32*k +: 32] = next32();
      return value;
    endfunction
  endclass

  // CONFIGURATION

  class xfb_config;
    bit [3*CD-1:0] comp_sel;
    bit [39:0] base [NB];
    bit [31:0] size [NB];
    bit active [NB];
    bit [5:0] stride [NB];
    bit comp_en [NC];
    bit [1:0] comp_buf [NC];
    bit [4:0] comp_off [NC];

    function new();
      set_default();
    endfunction

    function void set_default();
      for (int k = 0; k < CD; k++)
        comp_sel[3*k +: 3] = 3'(k);
      for (int b = 0; b < NB; b++) begin
        base[b] = 0;
        size[b] = 0;
        active[b] = 0;
        stride[b] = 0;
      end
      for (int c = 0; c < NC; c++) begin
        comp_en[c] = 0;
        comp_buf[c] = 0;
        comp_off[c] = 0;
      end
    endfunction

    function xfb_config copy();
      xfb_config other = new();
      other.comp_sel = comp_sel;
      other.base = base;
      other.size = size;
      other.active = active;
      other.stride = stride;
      other.comp_en = comp_en;
      other.comp_buf = comp_buf;
      other.comp_off = comp_off;
      return other;
    endfunction

    function bit stride_valid(int b);
      return stride[b] >= 1 && stride[b] <= 32;
    endfunction

    function bit mapped(int b);
      for (int c = 0; c < NC; c++)
        if (comp_en[c] && comp_buf[c] == 2'(b))
          return 1;
      return 0;
    endfunction

    function bit receives(int b);
      return active[b] && stride_valid(b) && mapped(b);
    endfunction

    // Packer cycles of one triangle at most: one for each beat its records touch in each buffer
    function int triangle_passes();
      int passes = 0;
      for (int b = 0; b < NB; b++)
        if (receives(b))
          passes += (3 * int'(stride[b]) + 14) / 16 + 1;
      return passes;
    endfunction

    // Register image as the APB side holds it
    function bit [31:0] read_reg(bit [11:0] addr);
      bit [11:0] a = {addr[11:2], 2'b00};
      if (a == 12'h010)
        return 32'(comp_sel);
      if (a >= 12'h020 && a < 12'h060) begin
        int b = int'(a[7:4]) - 2;
        case (a[3:0])
          4'h0: return {base[b][31:6], 6'b0};
          4'h4: return {24'b0, base[b][39:32]};
          4'h8: return {size[b][31:2], 2'b0};
          default: return {18'b0, stride[b], 7'b0, active[b]};
        endcase
      end
      if (a >= 12'h060 && a < 12'h060 + 12'(4 * NC)) begin
        int c = (int'(a) - 'h60) / 4;
        return {23'b0, comp_off[c], 1'b0, comp_buf[c], comp_en[c]};
      end
      return 0;
    endfunction

    function bit is_config_reg(bit [11:0] addr);
      bit [11:0] a = {addr[11:2], 2'b00};
      return a == 12'h010 || (a >= 12'h020 && a < 12'h060) || (a >= 12'h060 && a < 12'h060 + 12'(4 * NC));
    endfunction

    function void write_reg(bit [11:0] addr, bit [31:0] data);
      bit [11:0] a = {addr[11:2], 2'b00};
      if (a == 12'h010)
        comp_sel = data[3*CD-1:0];
      else if (a >= 12'h020 && a < 12'h060) begin
        int b = int'(a[7:4]) - 2;
        case (a[3:0])
          4'h0: base[b][31:6] = data[31:6];
          4'h4: base[b][39:32] = data[7:0];
          4'h8: size[b] = {data[31:2], 2'b0};
          default: begin
            active[b] = data[0];
            stride[b] = data[13:8];
          end
        endcase
      end else if (a >= 12'h060 && a < 12'h060 + 12'(4 * NC)) begin
        int c = (int'(a) - 'h60) / 4;
        comp_en[c] = data[0];
        comp_buf[c] = data[2:1];
        comp_off[c] = data[8:4];
      end
    endfunction
  endclass

  // SLICE MEMORY IMAGE

  class xfb_slice_image;
    dword_t vertex [256][8];
    bit vertex_known [256];
    longint vertex_time [256];
    dword_t prim [256][2];
    bit prim_known [256];
    longint prim_time [256];
    bit [7:0] index [256][3];
    bit index_known [256];
    longint index_time [256];

    function new();
      for (int i = 0; i < 256; i++) begin
        vertex_known[i] = 0;
        prim_known[i] = 0;
        index_known[i] = 0;
        vertex_time[i] = 0;
        prim_time[i] = 0;
        index_time[i] = 0;
      end
    endfunction

    function void forget_since(longint cycle);
      for (int i = 0; i < 256; i++) begin
        if (vertex_time[i] >= cycle)
          vertex_known[i] = 0;
        if (prim_time[i] >= cycle)
          prim_known[i] = 0;
        if (index_time[i] >= cycle)
          index_known[i] = 0;
      end
    endfunction
  endclass

  // WORKGROUP

  class xfb_wg;
    int serial;
    int fe_number;
    int slice;
    int segment;
    int count;
    bit ended;
    bit released;
    longint begin_cycle;
    longint end_cycle;
    int first_result;
    int result_count;

    // end-to-first-beat bookkeeping
    bit window_checked;
    bit window_ready;
    longint first_write;
    longint last_write;
    int writes;

    function new();
      serial = 0;
      fe_number = -1;
      slice = 0;
      segment = 0;
      count = 0;
      ended = 0;
      released = 0;
      begin_cycle = 0;
      end_cycle = 0;
      first_result = -1;
      result_count = 0;
      window_checked = 0;
      window_ready = 0;
      first_write = -1;
      last_write = -1;
      writes = 0;
    endfunction
  endclass

  // PACKER STATE AND CHECKER CANDIDATE

  class xfb_packer_state;
    xfb_config cfg;
    bit capturing;
    longint unsigned generated;
    longint unsigned written;
    int unsigned offset [NB];
    longint unsigned remaining [NB];
    bit stopped [NB];
    bit first_pending [NB];
    int unsigned partial_beat [NB];
    bit [511:0] partial_data [NB];
    bit [15:0] partial_mask [NB];
    bit [15:0] partial_unknown [NB];

    // per-workgroup beat accounting
    int wg_writes [NB];
    int wg_first_beat [NB];
    int wg_last_beat [NB];
    bit wg_disturbed;

    // COMP_SEL of the slice being drained, and the fabric's copies so far
    bit [3*CD-1:0] wg_sel;
    selection_t copies [$];

    // checker position
    int consumed [NB];
    int commands_applied;
    int snapshots_applied;
    int tags [NB][$];
    string death;
    int progress;

    function new();
      cfg = new();
      capturing = 0;
      generated = 0;
      written = 0;
      for (int b = 0; b < NB; b++) begin
        offset[b] = 0;
        remaining[b] = 0;
        stopped[b] = 0;
        first_pending[b] = 1;
        partial_beat[b] = 0;
        partial_data[b] = 0;
        partial_mask[b] = 0;
        partial_unknown[b] = 0;
        wg_writes[b] = 0;
        wg_first_beat[b] = -1;
        wg_last_beat[b] = -1;
        consumed[b] = 0;
      end
      wg_disturbed = 0;
      wg_sel = cfg.comp_sel;
      begin
        selection_t reset_copy;
        reset_copy.value = cfg.comp_sel;
        reset_copy.t_copy = -1;
        copies.push_back(reset_copy);
      end
      commands_applied = 0;
      snapshots_applied = 0;
      death = "";
      progress = 0;
    endfunction

    function xfb_packer_state clone();
      xfb_packer_state other = new();
      other.cfg = cfg;
      other.capturing = capturing;
      other.generated = generated;
      other.written = written;
      other.offset = offset;
      other.remaining = remaining;
      other.stopped = stopped;
      other.first_pending = first_pending;
      other.partial_beat = partial_beat;
      other.partial_data = partial_data;
      other.partial_mask = partial_mask;
      other.partial_unknown = partial_unknown;
      other.wg_writes = wg_writes;
      other.wg_first_beat = wg_first_beat;
      other.wg_last_beat = wg_last_beat;
      other.wg_disturbed = wg_disturbed;
      other.wg_sel = wg_sel;
      other.copies = copies;
      other.consumed = consumed;
      other.commands_applied = commands_applied;
      other.snapshots_applied = snapshots_applied;
      for (int b = 0; b < NB; b++)
        other.tags[b] = tags[b];
      other.death = death;
      other.progress = progress;
      return other;
    endfunction

    function bit [63:0] signature();
      bit [63:0] h = 64'hcbf2_9ce4_8422_2325;
      h = mix(h, {63'b0, capturing});
      h = mix(h, generated);
      h = mix(h, written);
      h = mix(h, 64'(commands_applied));
      h = mix(h, 64'(snapshots_applied));
      for (int b = 0; b < NB; b++) begin
        h = mix(h, {32'(consumed[b]), offset[b]});
        h = mix(h, remaining[b]);
        h = mix(h, {58'b0, stopped[b], first_pending[b], partial_mask[b][3:0]});
        h = mix(h, {partial_mask[b], partial_unknown[b], partial_beat[b]});
        for (int k = 0; k < 8; k++)
          h = mix(h, partial_data[b][64*k +: 64]);
      end
      h = mix(h, {32'(copies.size()), 32'(wg_sel)});
      return h;
    endfunction

    static function bit [63:0] mix(bit [63:0] h, bit [63:0] value);
      h ^= value;
      h *= 64'h0000_0100_0000_01b3;
      h ^= h >> 29;
      return h;
    endfunction

    function dword_t component(input result_t r, int v, int c, output bit unknown);
      int j;
      if (c < CD) begin
        j = v * 8 + int'(cfg.comp_sel[3*c +: 3]);
      end else begin
        j = 24 + (c - CD);
      end
      unknown = r.unknown[j];
      return r.raw[32*j +: 32];
    endfunction

    function void emit(int b, int beat, bit [511:0] data, bit [15:0] mask, bit [15:0] unknown, int tag,
                       ref beat_t out[$]);
      beat_t w;
      if (mask == 0)
        return;
      w.buffer = b;
      w.addr = cfg.base[b] + 40'(beat) * 40'd64;
      w.data = data;
      w.mask = mask;
      w.dontcare = unknown;
      w.tag = tag;
      out.push_back(w);
      wg_writes[b]++;
    endfunction

    function void flush(int b, int tag, ref beat_t out[$]);
      if (partial_mask[b] != 0)
        emit(b, int'(partial_beat[b]), partial_data[b], partial_mask[b], partial_unknown[b], tag, out);
      partial_mask[b] = 0;
      partial_unknown[b] = 0;
    endfunction

    function void flush_all(int tag, ref beat_t out[$]);
      for (int b = 0; b < NB; b++)
        flush(b, tag, out);
    endfunction

    function void set_offsets();
      for (int b = 0; b < NB; b++) begin
        offset[b] = 0;
        remaining[b] = longint'(cfg.size[b]) >> 2;
        stopped[b] = 0;
        first_pending[b] = 1;
        partial_beat[b] = 0;
      end
    endfunction

    // Start, stop and restart, between two results
    function void apply_command(int kind, xfb_config new_cfg, int tag, ref beat_t out[$]);
      wg_disturbed = 1;
      case (kind)
        CMD_START: begin
          flush_all(tag, out);
          cfg = new_cfg;
          set_offsets();
          generated = 0;
          written = 0;
          capturing = 1;
        end
        CMD_STOP: begin
          flush_all(tag, out);
          capturing = 0;
        end
        default: begin
          if (capturing) begin
            flush_all(tag, out);
            set_offsets();
          end
        end
      endcase
    endfunction

    function void note_copy(bit [3*CD-1:0] value, longint t_copy);
      selection_t entry;
      entry.value = value;
      entry.t_copy = t_copy;
      copies.push_back(entry);
      if (copies.size() > 8)
        void'(copies.pop_front());
    endfunction

    // A slice keeps the fabric's copy from its arm, which follows its end descriptor. Every copy
    // that may have been made after the end is a possible selection, back to the last one that
    // was surely made before it.
    function void selection_options(longint end_cycle, ref bit [3*CD-1:0] options[$]);
      options.delete();
      for (int i = copies.size() - 1; i >= 0; i--) begin
        bit seen = 0;
        foreach (options[j])
          if (options[j] == copies[i].value)
            seen = 1;
        if (!seen)
          options.push_back(copies[i].value);
        if (end_cycle >= copies[i].t_copy)
          break;
      end
    endfunction

    function void place_buffer(input result_t r, int b, int tag, ref beat_t out[$]);
      int stride = int'(cfg.stride[b]);
      int unsigned start = offset[b];
      int first_beat = int'(start / 16);
      int last_beat = int'((start + 3 * stride - 1) / 16);
      int beats = last_beat - first_beat + 1;
      bit [511:0] data [8];
      bit [15:0] mask [8];
      bit [15:0] unknown [8];

      for (int i = 0; i < 8; i++) begin
        data[i] = 0;
        mask[i] = 0;
        unknown[i] = 0;
      end
      if (partial_mask[b] != 0) begin
        data[0] = partial_data[b];
        mask[0] = partial_mask[b];
        unknown[0] = partial_unknown[b];
      end

      for (int v = 0; v < 3; v++)
        for (int c = 0; c < NC; c++)
          if (cfg.comp_en[c] && cfg.comp_buf[c] == 2'(b) && int'(cfg.comp_off[c]) < stride) begin
            bit value_unknown;
            dword_t value = component(r, v, c, value_unknown);
            int unsigned d = start + 32'(v * stride) + 32'(cfg.comp_off[c]);
            int i = int'(d / 16) - first_beat;
            int lane = int'(d % 16);
            data[i][32*lane +: 32] = value;
            mask[i][lane] = 1;
            unknown[i][lane] = value_unknown;
          end

      offset[b] = start + 32'(3 * stride);
      remaining[b] -= longint'(3 * stride);
      if (wg_first_beat[b] < 0)
        wg_first_beat[b] = first_beat;
      wg_last_beat[b] = last_beat;

      partial_mask[b] = 0;
      partial_unknown[b] = 0;
      partial_beat[b] = offset[b] / 16;
      for (int i = 0; i < beats; i++) begin
        int beat = first_beat + i;
        if (32'((beat + 1) * 16) <= offset[b])
          emit(b, beat, data[i], mask[i], unknown[i], tag, out);
        else begin
          partial_data[b] = data[i];
          partial_mask[b] = mask[i];
          partial_unknown[b] = unknown[i];
        end
      end

      if (first_pending[b]) begin
        first_pending[b] = 0;
        flush(b, tag, out);
      end
    endfunction

    // One result from the select pipeline; returns 1 when the workgroup's beat count broke its bound
    function bit place(input result_t r, int tag, ref beat_t out[$], output bit counted_generated);
      bit any_written = 0;
      bit bad_count = 0;
      counted_generated = 0;

      if (!r.empty && capturing) begin
        generated++;
        counted_generated = 1;
        for (int b = 0; b < NB; b++) begin
          if (!cfg.receives(b) || stopped[b])
            continue;
          if (longint'(3 * int'(cfg.stride[b])) > remaining[b]) begin
            stopped[b] = 1;
            continue;
          end
          place_buffer(r, b, tag, out);
          any_written = 1;
        end
        if (any_written)
          written++;
      end

      if (r.last) begin
        flush_all(tag, out);
        for (int b = 0; b < NB; b++) begin
          if (!wg_disturbed && wg_first_beat[b] >= 0)
            if (wg_writes[b] > wg_last_beat[b] - wg_first_beat[b] + 2)
              bad_count = 1;
          first_pending[b] = 1;
          wg_writes[b] = 0;
          wg_first_beat[b] = -1;
          wg_last_beat[b] = -1;
        end
        wg_disturbed = 0;
      end
      return bad_count;
    endfunction
  endclass

  // ENVIRONMENT: front-end model, release order, checker

  class xfb_env;
    xfb_random rng;
    int errors;
    int max_errors;
    longint now;

    // front end and slices
    xfb_slice_image image [NS];
    xfb_wg filling [NS];
    xfb_wg api [$];
    xfb_wg wgs [$];
    int segment;
    int discarded_writes;
    int discarded_ends;
    int held_accepts;
    int unknown_dwords;
    longint drain_estimate;
    int packer_passes;                   // largest triangle_passes() since the last quiet point

    // released results of the whole run
    result_t results [$];
    int segment_first_result;

    // commands and snapshots of the current segment
    xfb_config configs [$];
    command_t commands [$];
    snapshot_t snapshots [$];
    int quiet_results;

    // observed AXI writes of the current segment
    observed_t observed [NB][$];
    int observed_order [$];
    int observed_index [$];

    // candidates
    xfb_packer_state candidates [$];
    int processed;
    string last_death;
    int last_death_progress;
    int max_candidates;
    int beat_bound_violations;

    // end-to-first-beat
    xfb_wg watch [$];
    int latency_max;
    int latency_samples;
    int latency_next;
    bit verbose;
    longint prior_last_write;
    longint prior_drain_done;

    // statistics
    int checked_writes;
    int checked_results;
    int checked_snapshots;
    int checkpoints;

    function new(bit [63:0] seed);
      rng = new(seed);
      errors = 0;
      max_errors = 10;
      now = 0;
      for (int s = 0; s < NS; s++) begin
        image[s] = new();
        filling[s] = null;
      end
      segment = 0;
      discarded_writes = 0;
      discarded_ends = 0;
      held_accepts = 0;
      unknown_dwords = 0;
      drain_estimate = 0;
      packer_passes = 0;
      segment_first_result = 0;
      quiet_results = 0;
      processed = 0;
      last_death = "";
      last_death_progress = -1;
      max_candidates = 1;
      beat_bound_violations = 0;
      latency_max = -1;
      latency_samples = 0;
      latency_next = 0;
      verbose = 0;
      prior_last_write = -1;
      prior_drain_done = 0;
      checked_writes = 0;
      checked_results = 0;
      checked_snapshots = 0;
      checkpoints = 0;
      begin
        xfb_packer_state fresh = new();
        candidates.push_back(fresh);
      end
    endfunction

    function void fail(string message);
      errors++;
      $display("BENCH FAIL at %0.1f ns, cycle %0d: %s", $realtime, now, message);
    endfunction

    // FRONT END

    function xfb_wg accept_begin(int slice, int fe_number, longint cycle);
      xfb_wg wg = new();
      if (filling[slice] != null)
        fail($sformatf("testbench issued a begin for slice %0d while it was filling", slice));
      wg.serial = wgs.size();
      wg.fe_number = fe_number;
      wg.slice = slice;
      wg.segment = segment;
      wg.begin_cycle = cycle;
      wgs.push_back(wg);
      api.push_back(wg);
      filling[slice] = wg;
      return wg;
    endfunction

    function void accept_write(bit [11:0] addr, bit [255:0] data, longint cycle);
      int slice = int'(addr[11:10]);
      int kind = int'(addr[9:8]);
      int index = int'(addr[7:0]);
      if (filling[slice] == null || kind == 3) begin
        discarded_writes++;
        return;
      end
      case (kind)
        0: begin
          for (int k = 0; k < 8; k++)
            image[slice].vertex[index][k] = data[32*k +: 32];
          image[slice].vertex_known[index] = 1;
          image[slice].vertex_time[index] = cycle;
        end
        1: begin
          image[slice].prim[index][0] = data[31:0];
          image[slice].prim[index][1] = data[63:32];
          image[slice].prim_known[index] = 1;
          image[slice].prim_time[index] = cycle;
        end
        default: begin
          image[slice].index[index][0] = data[7:0];
          image[slice].index[index][1] = data[15:8];
          image[slice].index[index][2] = data[23:16];
          image[slice].index_known[index] = 1;
          image[slice].index_time[index] = cycle;
        end
      endcase
    endfunction

    // Accepted while rst_n fell: the row may or may not have been written
    function void accept_write_in_reset(bit [11:0] addr);
      int slice = int'(addr[11:10]);
      int index = int'(addr[7:0]);
      case (int'(addr[9:8]))
        0: image[slice].vertex_known[index] = 0;
        1: image[slice].prim_known[index] = 0;
        2: image[slice].index_known[index] = 0;
        default: ;
      endcase
    endfunction

    function xfb_wg accept_end(int slice, int count_field, longint cycle);
      xfb_wg wg = filling[slice];
      xfb_slice_image im = image[slice];
      if (wg == null) begin
        discarded_ends++;
        return null;
      end
      filling[slice] = null;
      wg.ended = 1;
      wg.end_cycle = cycle;
      wg.count = count_field > 256 ? 256 : count_field;
      wg.result_count = wg.count == 0 ? 1 : wg.count;
      release_results(cycle);
      return wg;
    endfunction

    function result_t make_result(xfb_wg wg, int t);
      result_t r;
      xfb_slice_image im = image[wg.slice];
      r.raw = 0;
      r.unknown = 0;
      r.wg = wg.serial;
      r.triangle = t;
      r.release_cycle = 0;
      r.empty = wg.count == 0;
      r.last = wg.count == 0 || t == wg.count - 1;
      r.conflicts = 0;
      if (r.empty)
        return r;
      begin
        bit [1:0] b0 = im.index[t][0][1:0];
        bit [1:0] b1 = im.index[t][1][1:0];
        bit [1:0] b2 = im.index[t][2][1:0];
        r.conflicts = (b0 == b1 && b1 == b2) ? 2 : ((b0 == b1 || b1 == b2 || b0 == b2) ? 1 : 0);
      end
      for (int v = 0; v < 3; v++) begin
        int vi = int'(im.index[t][v]);
        for (int j = 0; j < 8; j++) begin
          r.raw[32*(v*8+j) +: 32] = im.vertex[vi][j];
          r.unknown[v*8+j] = !im.index_known[t] || !im.vertex_known[vi];
        end
      end
      r.raw[32*24 +: 32] = im.prim[t][0];
      r.raw[32*25 +: 32] = im.prim[t][1];
      r.unknown[24] = !im.prim_known[t];
      r.unknown[25] = !im.prim_known[t];
      for (int j = 0; j < RAW_DWORDS; j++)
        if (r.unknown[j])
          unknown_dwords++;
      return r;
    endfunction

    // Results leave in begin order once every earlier workgroup has ended
    function void release_results(longint cycle);
      while (api.size() > 0 && api[0].ended) begin
        xfb_wg wg = api.pop_front();
        wg.released = 1;
        wg.first_result = results.size();
        for (int t = 0; t < wg.result_count; t++) begin
          result_t r = make_result(wg, t);
          r.release_cycle = cycle;
          results.push_back(r);
        end
        if (drain_estimate < cycle)
          drain_estimate = cycle;
        drain_estimate += longint'(wg.count) * longint'(3 + packer_passes) + 60;
      end
    endfunction

    // COMMANDS

    function void add_command(int kind, xfb_config cfg, longint t_issue, longint t_bound, bit optional);
      command_t c;
      c.kind = kind;
      c.config_id = -1;
      if (cfg != null) begin
        c.config_id = configs.size();
        configs.push_back(cfg.copy());
        if (cfg.triangle_passes() > packer_passes)
          packer_passes = cfg.triangle_passes();
      end
      c.optional = optional;
      c.lo = quiet_results;
      c.hi = INF;
      c.t_issue = t_issue;
      c.t_bound = t_bound;
      commands.push_back(c);
    endfunction

    function void add_snapshot(longint unsigned generated, longint unsigned written, longint t_issue, longint t_bound);
      snapshot_t s;
      s.generated = generated;
      s.written = written;
      s.lo = quiet_results;
      s.hi = INF;
      s.t_issue = t_issue;
      s.t_bound = t_bound;
      snapshots.push_back(s);
    endfunction

    // Commands still in flight become optional when a reset may swallow them
    function void make_pending_optional(longint cycle);
      foreach (commands[i])
        if (commands[i].t_bound > cycle)
          commands[i].optional = 1;
    endfunction

    // OBSERVED WRITES

    function void observe(bit [39:0] addr, bit [511:0] data, bit [63:0] strb, longint cycle);
      observed_t o;
      int zone = int'(addr[39:37]);
      o.addr = addr;
      o.data = data;
      o.strb = strb;
      o.cycle = cycle;
      o.buffer = zone == 0 ? 0 : zone - 1;
      if (zone > NB) begin
        fail($sformatf("AXI write to 0x%010h, outside every buffer region", addr));
        return;
      end
      observed_order.push_back(o.buffer);
      observed_index.push_back(observed[o.buffer].size());
      observed[o.buffer].push_back(o);
    endfunction

    // CHECKER

    function int released_by(longint cycle);
      int n = segment_first_result;
      while (n < results.size() && results[n].release_cycle <= cycle)
        n++;
      return n;
    endfunction

    function void bound_windows();
      foreach (commands[i])
        if (commands[i].hi == INF && commands[i].t_bound <= now)
          commands[i].hi = released_by(commands[i].t_bound);
      foreach (snapshots[i])
        if (snapshots[i].hi == INF && snapshots[i].t_bound <= now)
          snapshots[i].hi = released_by(snapshots[i].t_bound);
    endfunction

    function string describe_beat(beat_t w);
      return $sformatf("addr 0x%010h mask %04h data %h", w.addr, w.mask, w.data);
    endfunction

    function string describe_tag(int tag);
      int r = tag / 2;
      if (tag % 2 == 0 || r >= results.size())
        return $sformatf("flush before result %0d", r);
      return $sformatf("result %0d: workgroup %0d slice %0d triangle %0d", r, results[r].wg,
                       wgs[results[r].wg].slice, results[r].triangle);
    endfunction

    function string describe_observed(observed_t o);
      return $sformatf("addr 0x%010h strb %016h data %h (cycle %0d)", o.addr, o.strb, o.data, o.cycle);
    endfunction

    function bit [63:0] expand_mask(bit [15:0] mask);
      bit [63:0] strb;
      for (int k = 0; k < 16; k++)
        strb[4*k +: 4] = {4{mask[k]}};
      return strb;
    endfunction

    // Returns 0 and sets the death note when the candidate cannot explain the observed writes
    function bit match_writes(xfb_packer_state c, ref beat_t out[$], input int mode);
      foreach (out[i]) begin
        beat_t w = out[i];
        int b = w.buffer;
        int j = c.consumed[b];
        if (j >= observed[b].size()) begin
          if (mode == CHECK_RESET)
            continue;
          c.death = $sformatf("buffer %0d write %0d expected but never seen: %s", b, j, describe_beat(w));
          return 0;
        end
        begin
          observed_t o = observed[b][j];
          bit [63:0] strb = expand_mask(w.mask);
          bit ok = o.addr == w.addr && o.strb == strb;
          for (int k = 0; k < 16; k++)
            if (w.mask[k] && !w.dontcare[k] && o.data[32*k +: 32] != w.data[32*k +: 32])
              ok = 0;
          if (!ok) begin
            c.death = $sformatf("buffer %0d write %0d (%s): expected %s, seen %s", b, j, describe_tag(w.tag),
                                describe_beat(w), describe_observed(o));
            return 0;
          end
        end
        c.consumed[b] = j + 1;
        c.tags[b].push_back(w.tag);
        c.progress++;
      end
      return 1;
    endfunction

    function void note_death(xfb_packer_state c);
      if (c.progress >= last_death_progress) begin
        last_death = c.death;
        last_death_progress = c.progress;
      end
    endfunction

    // A write accepted before a command was issued belongs to a result placed before the command
    function bit writes_before_pending(xfb_packer_state c, longint t_issue);
      for (int b = 0; b < NB; b++) begin
        int j = c.consumed[b];
        if (j < observed[b].size() && observed[b][j].cycle < t_issue)
          return 1;
      end
      return 0;
    endfunction

    function void try_snapshots(xfb_packer_state c, int p);
      while (c.snapshots_applied < snapshots.size()) begin
        snapshot_t s = snapshots[c.snapshots_applied];
        if (p < s.lo || p > s.hi || writes_before_pending(c, s.t_issue))
          return;
        if (c.generated != s.generated || c.written != s.written)
          return;
        c.snapshots_applied++;
      end
    endfunction

    // Branch every candidate over the commands that may act at boundary p
    function void boundary(int p, int mode);
      xfb_packer_state work [$];
      xfb_packer_state kept [$];
      work = candidates;
      while (work.size() > 0) begin
        xfb_packer_state c = work.pop_front();
        int k = c.commands_applied;
        command_t cmd;
        try_snapshots(c, p);
        if (k >= commands.size()) begin
          kept.push_back(c);
          continue;
        end
        cmd = commands[k];
        if (p < cmd.lo || (p < cmd.hi && writes_before_pending(c, cmd.t_issue))) begin
          kept.push_back(c);
          continue;
        end
        if (p > cmd.hi) begin
          if (cmd.optional) begin
            c.commands_applied++;
            work.push_back(c);
          end else begin
            c.death = $sformatf("command %0d (kind %0d) missed its window", k, cmd.kind);
            note_death(c);
          end
          continue;
        end
        begin
          xfb_packer_state applied = c.clone();
          beat_t out [$];
          xfb_config cfg = cmd.config_id >= 0 ? configs[cmd.config_id] : null;
          applied.apply_command(cmd.kind, cfg, 2 * p, out);
          if (cmd.kind == CMD_START)
            applied.note_copy(cfg.comp_sel, cmd.t_bound);
          applied.commands_applied++;
          if (match_writes(applied, out, mode))
            work.push_back(applied);
          else
            note_death(applied);
        end
        if (cmd.hi > p)
          kept.push_back(c);
        else if (cmd.optional) begin
          c.commands_applied++;
          work.push_back(c);
        end else begin
          c.death = $sformatf("command %0d (kind %0d) not taken by result %0d", k, cmd.kind, p);
          note_death(c);
        end
      end

      // snapshot deadlines
      candidates.delete();
      foreach (kept[i]) begin
        xfb_packer_state c = kept[i];
        try_snapshots(c, p);
        if (c.snapshots_applied < snapshots.size() && snapshots[c.snapshots_applied].hi <= p) begin
          snapshot_t s = snapshots[c.snapshots_applied];
          c.death = $sformatf("snapshot %0d read generated %0d written %0d, model has %0d and %0d at result %0d",
                              c.snapshots_applied, s.generated, s.written, c.generated, c.written, p);
          note_death(c);
          continue;
        end
        candidates.push_back(c);
      end
      dedupe();
    endfunction

    function void dedupe();
      bit [63:0] seen [$];
      xfb_packer_state unique_set [$];
      if (candidates.size() < 2)
        return;
      foreach (candidates[i]) begin
        bit [63:0] h = candidates[i].signature();
        bit found = 0;
        foreach (seen[j])
          if (seen[j] == h)
            found = 1;
        if (!found) begin
          seen.push_back(h);
          unique_set.push_back(candidates[i]);
        end
      end
      candidates = unique_set;
      if (candidates.size() > max_candidates)
        max_candidates = candidates.size();
      if (candidates.size() > 500) begin
        fail($sformatf("checker holds %0d candidate orders, the test is too ambiguous", candidates.size()));
        candidates = candidates[0:0];
      end
    endfunction

    // Each candidate takes one selection for a workgroup at its first result
    function void select_workgroup(int p);
      xfb_packer_state forked [$];
      bit [3*CD-1:0] options [$];
      if (results[p].triangle != 0)
        return;
      foreach (candidates[i]) begin
        xfb_packer_state c = candidates[i];
        c.selection_options(wgs[results[p].wg].end_cycle, options);
        if (results[p].empty)
          options = options[0:0];
        for (int j = 1; j < options.size(); j++) begin
          xfb_packer_state other = c.clone();
          other.wg_sel = options[j];
          forked.push_back(other);
        end
        c.wg_sel = options[0];
      end
      foreach (forked[i])
        candidates.push_back(forked[i]);
    endfunction

    function void process_result(int p, int mode);
      xfb_packer_state kept [$];
      select_workgroup(p);
      foreach (candidates[i]) begin
        xfb_packer_state c = candidates[i];
        beat_t out [$];
        bit counted;
        longint unsigned written_before = c.written;
        result_t r = results[p];
        // selected with another COMP_SEL than the capture copied: dropped as if capture were off
        if (c.wg_sel != c.cfg.comp_sel)
          r.empty = 1;
        if (c.place(r, 2 * p + 1, out, counted))
          beat_bound_violations++;
        // a snapshot may fall between the two counter increments of one triangle
        if (counted && c.snapshots_applied < snapshots.size()) begin
          snapshot_t s = snapshots[c.snapshots_applied];
          if (s.lo <= p && p + 1 <= s.hi && s.generated == c.generated && s.written == written_before)
            c.snapshots_applied++;
        end
        if (match_writes(c, out, mode))
          kept.push_back(c);
        else
          note_death(c);
      end
      candidates = kept;
    endfunction

    // Run the candidates over every result released so far
    function bit check(int mode);
      int n = results.size();
      xfb_packer_state kept [$];
      bit ok = 1;
      bound_windows();
      last_death = "";
      last_death_progress = -1;
      for (int p = processed; p <= n; p++) begin
        boundary(p, mode);
        if (candidates.size() == 0)
          break;
        if (p == n)
          break;
        process_result(p, mode);
        if (candidates.size() == 0)
          break;
      end

      // every observed write must be explained
      foreach (candidates[i]) begin
        xfb_packer_state c = candidates[i];
        bit complete = 1;
        for (int b = 0; b < NB; b++)
          if (c.consumed[b] != observed[b].size()) begin
            complete = 0;
            c.death = $sformatf("buffer %0d: %0d writes seen, model explains %0d; first unexplained %s",
                                b, observed[b].size(), c.consumed[b], describe_observed(observed[b][c.consumed[b]]));
          end
        if (complete)
          kept.push_back(c);
        else
          note_death(c);
      end
      candidates = kept;

      if (candidates.size() == 0) begin
        fail($sformatf("AXI writes or counters differ from the model: %s", last_death));
        ok = 0;
      end else begin
        analyse(candidates[0]);
      end
      checked_results += n - processed;
      processed = n;
      checkpoints++;

      if (candidates.size() == 0) begin
        xfb_packer_state fresh = new();
        candidates.push_back(fresh);
        resynchronise();
      end
      trim();
      return ok;
    endfunction

    // After a failure the checker restarts from the DUT's visible state to limit follow-on reports
    function void resynchronise();
      for (int b = 0; b < NB; b++)
        candidates[0].consumed[b] = observed[b].size();
      candidates[0].commands_applied = commands.size();
      candidates[0].snapshots_applied = snapshots.size();
    endfunction

    function void trim();
      for (int b = 0; b < NB; b++) begin
        checked_writes += observed[b].size();
        observed[b].delete();
      end
      observed_order.delete();
      observed_index.delete();
      foreach (candidates[i])
        for (int b = 0; b < NB; b++) begin
          candidates[i].consumed[b] = 0;
          candidates[i].tags[b].delete();
        end
    endfunction

    // Write order across buffers, end-to-first-beat latency, per-workgroup beat timing
    function void analyse(xfb_packer_state c);
      int last_tag = -1;
      foreach (observed_order[i]) begin
        int b = observed_order[i];
        int j = observed_index[i];
        int tag = c.tags[b][j];
        int result = tag / 2;
        if (tag / 2 < last_tag / 2)
          fail($sformatf("write %s placed for result %0d issued after a write of result %0d",
                         describe_observed(observed[b][j]), result, last_tag / 2));
        if (tag > last_tag)
          last_tag = tag;
        if (tag % 2 == 1) begin
          xfb_wg wg = wgs[results[result].wg];
          longint cycle = observed[b][j].cycle;
          if (wg.first_write < 0 || cycle < wg.first_write)
            wg.first_write = cycle;
          if (cycle > wg.last_write)
            wg.last_write = cycle;
          wg.writes++;
        end
      end
    endfunction

    // Called at a quiet point for the workgroups released since the last one
    function void check_latency();
      while (latency_next < wgs.size() && wgs[latency_next].released) begin
        xfb_wg wg = wgs[latency_next];
        bit qualified;
        latency_next++;
        if (wg.segment != segment)
          continue;
        qualified = wg.window_checked && wg.window_ready && wg.first_write >= 0 &&
                    prior_last_write < wg.end_cycle && prior_drain_done <= wg.end_cycle &&
                    !command_near(wg.end_cycle);
        if (verbose)
          $display("NOTE workgroup %0d: begin %0d end %0d first write %0d last write %0d qualified %0d",
                   wg.serial, wg.begin_cycle, wg.end_cycle, wg.first_write, wg.last_write, qualified);
        if (qualified) begin
          longint latency = wg.first_write - wg.end_cycle;
          latency_samples++;
          if (int'(latency) > latency_max)
            latency_max = int'(latency);
          if (latency > 16)
            fail($sformatf("workgroup %0d (slice %0d, %0d triangles, first triangle with %0d bank conflicts): first W beat %0d cycles after its end descriptor (end accepted at cycle %0d), bound is 16",
                           wg.serial, wg.slice, wg.count, results[wg.first_result].conflicts, latency, wg.end_cycle));
        end
        if (wg.last_write > prior_last_write)
          prior_last_write = wg.last_write;
        if (prior_drain_done < wg.end_cycle)
          prior_drain_done = wg.end_cycle;
        prior_drain_done += longint'(3 * wg.count + 80);
      end
    endfunction

    function bit command_near(longint cycle);
      foreach (commands[i])
        if (commands[i].t_issue <= cycle + 16 && commands[i].t_bound >= cycle - 300)
          return 1;
      return 0;
    endfunction

    // FABRIC RESET

    function void fabric_reset(longint cycle);
      void'(check(CHECK_RESET));
      for (int s = 0; s < NS; s++) begin
        image[s].forget_since(cycle - RESET_UNCERTAIN_CYCLES);
        filling[s] = null;
      end
      api.delete();
      segment++;
      segment_first_result = results.size();
      processed = results.size();
      quiet_results = results.size();
      commands.delete();
      snapshots.delete();
      candidates.delete();
      begin
        xfb_packer_state fresh = new();
        candidates.push_back(fresh);
      end
      prior_last_write = -1;
      prior_drain_done = 0;
      latency_next = wgs.size();
      drain_estimate = cycle;
    endfunction

    // A quiet point: every released result has left the packer
    function bit checkpoint();
      bit ok = check(CHECK_QUIET);
      check_latency();
      quiet_results = results.size();
      packer_passes = configs.size() > 0 ? configs[$].triangle_passes() : 0;
      return ok;
    endfunction

    // Expected status of the fabric when all candidates agree
    function bit [3:0] expected_stopped(output bit agreed);
      bit [3:0] value;
      agreed = 1;
      for (int b = 0; b < NB; b++)
        value[b] = candidates[0].stopped[b];
      foreach (candidates[i])
        for (int b = 0; b < NB; b++)
          if (candidates[i].stopped[b] != value[b])
            agreed = 0;
      return value;
    endfunction

    function bit expected_capturing(output bit agreed);
      agreed = 1;
      foreach (candidates[i])
        if (candidates[i].capturing != candidates[0].capturing)
          agreed = 0;
      return candidates[0].capturing;
    endfunction
  endclass

  // WORKGROUP GENERATION

  class xfb_wg_spec;
    int slice;
    int count_field;
    bit [63:0] begin_data;
    bit [63:0] end_data;
    bit [11:0] write_addr [$];
    bit [255:0] write_data [$];

    function void add_write(int kind, int index, bit [255:0] data);
      write_addr.push_back({2'(slice), 2'(kind), 8'(index)});
      write_data.push_back(data);
    endfunction
  endclass

  localparam int CONFLICT_NONE = 0;      // three banks per triangle
  localparam int CONFLICT_RANDOM = 1;
  localparam int CONFLICT_EDGES = 2;     // worst triangles at both ends of the workgroup
  localparam int CONFLICT_ALL = 3;

  class xfb_generator;
    xfb_random rng;
    xfb_env env;

    // knobs
    int vertices;
    int conflicts;
    int edge_triangles;
    int shuffle_percent;
    int duplicate_percent;
    int reserved_percent;
    int stale_index_percent;
    int stale_prim_percent;

    function new(xfb_env env_handle, xfb_random random);
      env = env_handle;
      rng = random;
      vertices = 12;
      conflicts = CONFLICT_NONE;
      edge_triangles = 3;
      shuffle_percent = 0;
      duplicate_percent = 0;
      reserved_percent = 0;
      stale_index_percent = 0;
      stale_prim_percent = 0;
    endfunction

    function bit [23:0] worst_triangle(int nverts);
      int bank = rng.range(0, 3);
      int rows = (nverts - bank + 3) / 4;
      int a;
      int b;
      int c;
      if (rows < 1)
        return 24'(0);
      a = 4 * rng.range(0, rows - 1) + bank;
      b = 4 * rng.range(0, rows - 1) + bank;
      c = 4 * rng.range(0, rows - 1) + bank;
      case (rng.range(0, 3))
        0: return {8'(a), 8'(a), 8'(a)};
        1: return {8'(a), 8'(b), 8'(a)};
        default: return {8'(c), 8'(b), 8'(a)};
      endcase
    endfunction

    function bit [23:0] clean_triangle(int nverts);
      int banks [4] = '{0, 1, 2, 3};
      bit [7:0] v [3];
      for (int i = 3; i > 0; i--) begin
        int j = rng.range(0, i);
        int t = banks[i];
        banks[i] = banks[j];
        banks[j] = t;
      end
      for (int k = 0; k < 3; k++) begin
        int rows = (nverts - banks[k] + 3) / 4;
        v[k] = 8'(4 * rng.range(0, rows - 1) + banks[k]);
      end
      return {v[2], v[1], v[0]};
    endfunction

    // First triangle with a chosen number of bank conflicts: 0, 1 or 2
    function bit [23:0] conflict_triangle(int conflicts, int nverts);
      bit [23:0] clean = clean_triangle(nverts);
      case (conflicts)
        0: return clean;
        1: return {clean[23:16], clean[7:0] ^ 8'h04, clean[7:0]};
        default: return worst_triangle(nverts);
      endcase
    endfunction

    function bit [23:0] random_triangle(int nverts);
      bit [7:0] v [3];
      for (int k = 0; k < 3; k++)
        v[k] = 8'(rng.range(0, nverts - 1));
      return {v[2], v[1], v[0]};
    endfunction

    // Index rows, primitive rows and vertices; unwritten rows are read stale from the model's image
    function xfb_wg_spec make(int slice, int count);
      xfb_wg_spec spec = new();
      xfb_slice_image im = env.image[slice];
      int rows = count > 256 ? 256 : count;
      int nverts = vertices < 4 ? 4 : (vertices > 256 ? 256 : vertices);
      bit [11:0] addr [$];
      bit [255:0] data [$];

      spec.slice = slice;
      spec.count_field = count;
      spec.begin_data[31:0] = rng.next32();
      spec.begin_data[63:32] = rng.next32();
      spec.begin_data[0] = 0;
      spec.begin_data[2:1] = 2'(slice);
      spec.end_data[31:0] = rng.next32();
      spec.end_data[63:32] = rng.next32();
      spec.end_data[0] = 1;
      spec.end_data[2:1] = 2'(slice);
      spec.end_data[16:8] = 9'(count);

      for (int i = 0; i < nverts; i++) begin
        if (duplicate_percent > 0 && rng.chance(duplicate_percent)) begin
          addr.push_back({2'(slice), 2'd0, 8'(i)});
          data.push_back(rng.next256());
        end
        addr.push_back({2'(slice), 2'd0, 8'(i)});
        data.push_back(rng.next256());
      end

      for (int t = 0; t < rows; t++) begin
        bit [23:0] tri_index;
        bit at_edge = t < edge_triangles || t >= rows - edge_triangles;
        case (conflicts)
          CONFLICT_NONE: tri_index = clean_triangle(nverts);
          CONFLICT_RANDOM: tri_index = random_triangle(nverts);
          CONFLICT_EDGES: tri_index = at_edge ? worst_triangle(nverts) : clean_triangle(nverts);
          default: tri_index = worst_triangle(nverts);
        endcase
        if (!(stale_index_percent > 0 && im.index_known[t] && stale_safe(im, t, nverts) && rng.chance(stale_index_percent))) begin
          if (duplicate_percent > 0 && rng.chance(duplicate_percent)) begin
            bit [23:0] first_triplet = worst_triangle(nverts);
            addr.push_back({2'(slice), 2'd2, 8'(t)});
            data.push_back({232'(rng.next256()), first_triplet});
          end
          addr.push_back({2'(slice), 2'd2, 8'(t)});
          data.push_back({232'(rng.next256()), tri_index});
        end
        if (!(stale_prim_percent > 0 && im.prim_known[t] && rng.chance(stale_prim_percent))) begin
          addr.push_back({2'(slice), 2'd1, 8'(t)});
          data.push_back(rng.next256());
        end
        if (reserved_percent > 0 && rng.chance(reserved_percent)) begin
          addr.push_back({2'(slice), 2'd3, 8'(rng.range(0, 255))});
          data.push_back(rng.next256());
        end
      end

      if (shuffle_percent > 0)
        for (int i = addr.size() - 1; i > 0; i--)
          if (rng.chance(shuffle_percent)) begin
            int j = rng.range(0, i);
            bit [11:0] ta = addr[i];
            bit [255:0] td = data[i];
            // a later write to the same row must stay later
            if (addr[j] != ta && !later_conflict(addr, j, i)) begin
              addr[i] = addr[j];
              data[i] = data[j];
              addr[j] = ta;
              data[j] = td;
            end
          end

      spec.write_addr = addr;
      spec.write_data = data;
      return spec;
    endfunction

    // A stale index row may only point at vertices that this workgroup rewrites or that are known
    function bit stale_safe(xfb_slice_image im, int t, int nverts);
      for (int v = 0; v < 3; v++) begin
        int vi = int'(im.index[t][v]);
        if (vi >= nverts && !im.vertex_known[vi])
          return 0;
      end
      return 1;
    endfunction

    function bit later_conflict(const ref bit [11:0] addr[$], int j, int i);
      for (int k = j; k <= i; k++)
        if (addr[k] == addr[j] && k != j)
          return 1;
        else if (addr[k] == addr[i] && k != i)
          return 1;
      return 0;
    endfunction
  endclass

endpackage
