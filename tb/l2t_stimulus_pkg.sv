package l2t_stimulus_pkg;
  import l2t_model_pkg::*;

  // random numbers independent of the simulator's generator, which gate-level runs reseed
  class l2t_stimulus;

    logic [31:0] rng_state;
    int event_number;

    function new(logic [31:0] seed);
      rng_state = (seed == 0) ? 32'd1 : seed;
      event_number = 0;
    endfunction

    function logic [31:0] random32();
      rng_state ^= rng_state << 13;
      rng_state ^= rng_state >> 17;
      rng_state ^= rng_state << 5;
      return rng_state;
    endfunction

    function int random_range(int low, int high);
      return low + int'(random32() % 32'(high - low + 1));
    endfunction

    function void clear_event(ref event_beats_t beats, input logic [31:0] header);
      foreach (beats[i]) beats[i] = 64'd0;
      beats[0] = {random32(), header};
    endfunction

    function logic [31:0] next_header();
      logic [31:0] header;
      event_number++;
      header = {random32() >> 24, 24'(event_number)};
      return header;
    endfunction

    function void put_tower(ref event_beats_t beats, input int layer, input int p, input int t,
                                      input int value);
      int p_wrapped;
      if (t < 0 || t > 15) return;
      p_wrapped = (p + 32) % 32;
      beats[(layer == 0 ? 9 : 73) + 2 * p_wrapped + t / 8][8 * (t % 8) +: 8] = 8'(value);
    endfunction

    function int get_tower(const ref event_beats_t beats, input int layer, input int p,
                                     input int t);
      int p_wrapped;
      p_wrapped = (p + 32) % 32;
      return int'(beats[(layer == 0 ? 9 : 73) + 2 * p_wrapped + t / 8][8 * (t % 8) +: 8]);
    endfunction

    function void put_hit(ref event_beats_t beats, input int p, input int t);
      int p_wrapped;
      if (t < 0 || t > 15) return;
      p_wrapped = (p + 32) % 32;
      beats[1 + p_wrapped / 4][16 * (p_wrapped % 4) + t] = 1'b1;
    endfunction

    function void add_shower(ref event_beats_t beats, input int layer, input int p,
                                       input int t, input int peak);
      for (int dp = -1; dp <= 1; dp++)
        for (int dt = -1; dt <= 1; dt++) begin
          int v;
          if (t + dt < 0 || t + dt > 15) continue;
          v = (dp == 0 && dt == 0) ? peak : random_range(0, peak / 3);
          v += get_tower(beats, layer, p + dp, t + dt);
          put_tower(beats, layer, p + dp, t + dt, (v > 255) ? 255 : v);
        end
    endfunction

    function void add_noise(ref event_beats_t beats, input int count, input int limit);
      for (int n = 0; n < count; n++)
        put_tower(beats, random_range(0, 1), random_range(0, 31), random_range(0, 15),
                  random_range(1, limit));
    endfunction

    function void add_tracks(ref event_beats_t beats, input int count);
      for (int n = 0; n < count; n++) begin
        int p, t, length;
        p = random_range(0, 31);
        t = random_range(0, 15);
        length = random_range(1, 4);
        for (int k = 0; k < length; k++) put_hit(beats, p + k, t + random_range(-1, 1));
      end
    endfunction

    function void make_typical(ref event_beats_t beats, input int showers);
      clear_event(beats, next_header());
      add_noise(beats, random_range(10, 60), 12);
      for (int n = 0; n < showers; n++)
        add_shower(beats, random_range(0, 1), random_range(0, 31), random_range(0, 15),
                   random_range(20, 255));
      add_tracks(beats, random_range(2, showers + 2));
    endfunction

    function void make_overflowing(ref event_beats_t beats);
      clear_event(beats, next_header());
      for (int n = 0; n < 40; n++)
        add_shower(beats, 0, random_range(0, 31), random_range(0, 15), random_range(30, 255));
      for (int n = 0; n < 20; n++)
        add_shower(beats, 1, random_range(0, 31), random_range(0, 15), random_range(30, 255));
      add_tracks(beats, 30);
    endfunction

    // isolated towers and hits every third row and column in every layer
    function void make_dense(ref event_beats_t beats, input int phi_offset,
                                       input int theta_offset, input int low);
      clear_event(beats, next_header());
      for (int p = phi_offset; p < 32; p += 3)
        for (int t = theta_offset; t < 16; t += 3) begin
          put_tower(beats, 0, p, t, random_range(low, 255));
          put_tower(beats, 1, p, t, random_range(low, 255));
          put_hit(beats, p, t);
        end
    endfunction

  endclass

endpackage
