// ============================================================================
// rsm_stimulus.sv    Fragments and messages driven onto the lines
// ============================================================================

package rsm_stimulus_pkg;

  import rsm_pkg::*;
  import rsm_model_pkg::*;

  class line_fragment;
    header_t   header;
    beat_t     beats[$];
    logic [15:0] keep_last;
    int        idle_before;
    longint    start_cycle;
    int        stall_at;
    int        stall_cycles;

    function new();
      stall_at = -1;
    endfunction

    function line_fragment copy();
      line_fragment twin;
      twin = new();
      twin.header       = header;
      twin.beats        = beats;
      twin.keep_last    = keep_last;
      twin.idle_before  = idle_before;
      twin.start_cycle  = start_cycle;
      twin.stall_at     = stall_at;
      twin.stall_cycles = stall_cycles;
      return twin;
    endfunction

    // tlast early after 'kept' beats
    function void cut(int kept);
      while (beats.size() > kept)
        void'(beats.pop_back());
      keep_last = 16'hffff;
    endfunction

    // tlast late by 'extra' beats
    function void stretch(int extra);
      repeat (extra)
        beats.push_back({$urandom, $urandom, $urandom, $urandom});
      keep_last = 16'hffff;
    endfunction
  endclass

  function automatic beat_t random_beat();
    return {$urandom, $urandom, $urandom, $urandom};
  endfunction

  // Split one message into its fragments, every one but the last 512 bytes
  function automatic void build_message(input int channel, input logic [31:0] seq, input int length,
                                        output line_fragment fragments[$]);
    int count;
    fragments.delete();
    count = (length + 511) / 512;
    for (int index = 0; index < count; index++) begin
      line_fragment f;
      int n;
      int last_bytes;
      f = new();
      f.header.length  = LENGTH_W'(length);
      f.header.count   = COUNT_W'(count);
      f.header.index   = INDEX_W'(index);
      f.header.seq     = seq;
      f.header.channel = CH_W'(channel);
      n = fragment_beats(length, count, index);
      for (int b = 0; b < n; b++)
        f.beats.push_back(random_beat());
      last_bytes  = (index == count - 1) ? length - 512 * index - 16 * (n - 1) : 16;
      f.keep_last = keep_of(last_bytes);
      fragments.push_back(f);
    end
  endfunction

endpackage
