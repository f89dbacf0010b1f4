package l2t_model_pkg;

  localparam int BEATS = 137;
  localparam int KEPT = 32;

  typedef logic [63:0] event_beats_t [BEATS];
  typedef logic [63:0] record_beats_t [9];

  typedef struct {
    int layer;
    int phi;
    int theta;
    int total;
    int centre;
    int ring;
    int hits;
    int step;
    int rank;
  } cluster_t;

  typedef struct {
    int member [3];
    int seed_layer;
    logic [7:0] component [8];
  } object_t;

  function automatic int phi_distance(int a, int b);
    int d;
    d = (a - b + 32) % 32;
    return (d > 16) ? 32 - d : d;
  endfunction

  function automatic int abs_int(int a);
    return (a < 0) ? -a : a;
  endfunction

  function automatic int saturate_255(int a);
    return (a > 255) ? 255 : a;
  endfunction

  class l2t_model;

    int lanes;
    logic [31:0] threshold;
    logic [31:0] window;
    logic [31:0] seed_order;
    logic [31:0] network;
    logic [31:0] weight_sram [4][256];
    logic [31:0] bias_sram [256];

    int value [3][32][16];
    cluster_t clusters [$];
    int overflow;
    object_t formed [$];
    object_t sorted [$];
    int activation [64];
    int score;
    bit decision;
    record_beats_t record;

    function new(int lanes_in = 8);
      lanes = lanes_in;
      threshold = 0;
      window = 0;
      seed_order = 32'h34;
      network = 0;
      foreach (weight_sram[s, a]) weight_sram[s][a] = 0;
      foreach (bias_sram[a]) bias_sram[a] = 0;
    endfunction

    // grid values
    function void unpack_event(const ref event_beats_t beats);
      for (int p = 0; p < 32; p++) begin
        for (int t = 0; t < 16; t++) begin
          value[0][p][t] = int'(beats[9 + 2 * p + t / 8][8 * (t % 8) +: 8]);
          value[1][p][t] = int'(beats[73 + 2 * p + t / 8][8 * (t % 8) +: 8]);
        end
      end
      for (int p = 0; p < 32; p++) begin
        for (int t = 0; t < 16; t++) begin
          int count;
          count = 0;
          if (hit(beats, p, t)) begin
            for (int dp = -1; dp <= 1; dp++)
              for (int dt = -1; dt <= 1; dt++)
                if (t + dt >= 0 && t + dt < 16 && hit(beats, (p + dp + 32) % 32, t + dt))
                  count++;
          end
          value[2][p][t] = count;
        end
      end
    endfunction

    function bit hit(const ref event_beats_t beats, input int p, input int t);
      return beats[1 + p / 4][16 * (p % 4) + t];
    endfunction

    function int layer_threshold(int layer);
      case (layer)
        0: return int'(threshold[7:0]);
        1: return int'(threshold[15:8]);
        default: return int'(threshold[19:16]);
      endcase
    endfunction

    function bit beats_position(int layer, int p_a, int t_a, int p_b, int t_b);
      int v_a, v_b;
      v_a = value[layer][p_a][t_a];
      v_b = value[layer][p_b][t_b];
      return v_a > v_b || (v_a == v_b && 16 * p_a + t_a < 16 * p_b + t_b);
    endfunction

    function bit local_maximum(int layer, int p, int t);
      if (value[layer][p][t] == 0 || value[layer][p][t] < layer_threshold(layer)) return 0;
      for (int dp = -1; dp <= 1; dp++)
        for (int dt = -1; dt <= 1; dt++)
          if ((dp != 0 || dt != 0) && t + dt >= 0 && t + dt < 16)
            if (!beats_position(layer, p, t, (p + dp + 32) % 32, t + dt)) return 0;
      return 1;
    endfunction

    // clustering with merge and ranks
    function void find_clusters();
      bit is_max [3][32][16];
      cluster_t found [$];
      clusters.delete();
      foreach (is_max[l, p, t]) is_max[l][p][t] = local_maximum(l, p, t);

      for (int l = 0; l < 3; l++) begin
        for (int p = 0; p < 32; p++) begin
          for (int t = 0; t < 16; t++) begin
            bit kept;
            if (!is_max[l][p][t]) continue;
            kept = 1;
            for (int dp = -2; dp <= 2; dp++)
              for (int dt = -2; dt <= 2; dt++)
                if ((dp != 0 || dt != 0) && t + dt >= 0 && t + dt < 16 &&
                    is_max[l][(p + dp + 32) % 32][t + dt] &&
                    beats_position(l, (p + dp + 32) % 32, t + dt, p, t))
                  kept = 0;
            if (kept) found.push_back(make_cluster(l, p, t));
          end
        end
      end

      // rank by step, calorimeter pipe first, then theta
      found.sort() with (item.step * 64 + ((item.layer == 2) ? 32 : 0) + item.theta);
      overflow = 0;
      foreach (found[i]) begin
        found[i].rank = i;
        if (i < KEPT) clusters.push_back(found[i]);
        else if (overflow < 255) overflow++;
      end
    endfunction

    function cluster_t make_cluster(int layer, int p, int t);
      cluster_t c;
      int p_prime;
      c.layer = layer;
      c.phi = p;
      c.theta = t;
      c.total = 0;
      c.hits = 0;
      c.centre = value[layer][p][t];
      for (int dp = -1; dp <= 1; dp++)
        for (int dt = -1; dt <= 1; dt++)
          if (t + dt >= 0 && t + dt < 16) begin
            int v;
            v = value[layer][(p + dp + 32) % 32][t + dt];
            c.total += v;
            if (v != 0) c.hits++;
          end
      c.ring = c.total - c.centre;
      p_prime = (p < 3) ? p + 32 : p;
      case (layer)
        0: c.step = 2 * p_prime + t / 8 + 8;
        1: c.step = 2 * p_prime + t / 8 + 76;
        default: c.step = 2 * p + t / 8;
      endcase
      c.rank = -1;
      return c;
    endfunction

    // seeds, windows and claims
    function void match_clusters();
      bit used [KEPT];
      formed.delete();
      foreach (used[i]) used[i] = 0;

      for (int k = 0; k < 3; k++) begin
        int seed_layer;
        seed_layer = int'(seed_order[2 * k +: 2]);
        if (seed_layer == 3) break;
        forever begin
          int seed;
          object_t o;
          seed = -1;
          foreach (clusters[r])
            if (clusters[r].layer == seed_layer && !used[r] &&
                (seed < 0 || clusters[r].total > clusters[seed].total))
              seed = r;
          if (seed < 0) break;
          used[seed] = 1;
          o.seed_layer = seed_layer;
          for (int m = 0; m < 3; m++) o.member[m] = -1;
          o.member[seed_layer] = seed;

          for (int m = 0; m < 3; m++) begin
            int theta_window, phi_window, winner;
            if (m == seed_layer) continue;
            theta_window = int'(window[4 * m +: 2]);
            phi_window = int'(window[4 * m + 2 +: 2]);
            winner = -1;
            foreach (clusters[r])
              if (clusters[r].layer == m && (m == 2 || !used[r]) &&
                  abs_int(clusters[r].theta - clusters[seed].theta) <= theta_window &&
                  phi_distance(clusters[r].phi, clusters[seed].phi) <= phi_window &&
                  (winner < 0 || clusters[r].total > clusters[winner].total))
                winner = r;
            if (winner >= 0 && m != 2) used[winner] = 1;
            o.member[m] = winner;
          end

          build_components(o, seed);
          formed.push_back(o);
        end
      end
    endfunction

    function void build_components(ref object_t o, input int seed);
      int em, had, chamber;
      em = o.member[0];
      had = o.member[1];
      chamber = o.member[2];
      o.component[0] = 8'(clusters[seed].theta);
      o.component[1] = 8'(clusters[seed].phi);
      o.component[2] = (em >= 0) ? 8'(saturate_255(clusters[em].total >> 2)) : 8'd0;
      o.component[3] = (had >= 0) ? 8'(saturate_255(clusters[had].total >> 2)) : 8'd0;
      o.component[4] = (chamber >= 0) ? 8'(clusters[chamber].total) : 8'd0;
      o.component[5] = (em >= 0) ? 8'(clusters[em].centre) : 8'd0;
      o.component[6] = (had >= 0) ? 8'(saturate_255(clusters[had].ring >> 2)) : 8'd0;
      o.component[7] = 8'(((em >= 0) ? clusters[em].hits : 0) + ((had >= 0) ? clusters[had].hits : 0));
    endfunction

    // stable insertion on the configured key
    function void order_objects();
      int key;
      key = int'(network[6:4]);
      sorted.delete();
      foreach (formed[i]) begin
        int place;
        place = sorted.size();
        for (int j = 0; j < sorted.size(); j++)
          if (formed[i].component[key] > sorted[j].component[key]) begin
            place = j;
            break;
          end
        sorted.insert(place, formed[i]);
        if (sorted.size() > 8) void'(sorted.pop_back());
      end

      for (int k = 1; k < sorted.size(); k++) begin
        int d_theta, d_phi;
        d_theta = int'(sorted[k].component[0]) - int'(sorted[0].component[0]);
        d_phi = int'(sorted[k].component[1]) - int'(sorted[0].component[1]);
        d_phi = ((d_phi + 48) % 32) - 16;
        sorted[k].component[0] = 8'(d_theta);
        sorted[k].component[1] = 8'(d_phi);
      end
    endfunction

    function int weight(int h, int i);
      int g, j, c, s, a, b;
      g = h / lanes;
      j = h % lanes;
      c = 64 * g + i;
      s = (c / 256) * (lanes / 4) + j / 4;
      a = c % 256;
      b = j % 4;
      return int'($signed(weight_sram[s][a][8 * b +: 8]));
    endfunction

    function void run_network(const ref logic [7:0] inputs [64]);
      int shift, sum;
      shift = int'(network[3:0]);
      for (int h = 0; h < 64; h++) begin
        int acc;
        acc = int'($signed(bias_sram[h / 2][16 * (h % 2) +: 16]));
        for (int i = 0; i < 64; i++) begin
          int x;
          x = (i % 8 < 2) ? int'($signed(inputs[i])) : int'(inputs[i]);
          acc += x * weight(h, i);
        end
        acc = acc >>> shift;
        activation[h] = (acc < 0) ? 0 : (acc > 255) ? 255 : acc;
      end

      sum = int'($signed(bias_sram[48][15:0]));
      for (int h = 0; h < 64; h++)
        sum += activation[h] * int'($signed(bias_sram[32 + h / 4][8 * (h % 4) +: 8]));
      score = (sum > 32767) ? 32767 : (sum < -32768) ? -32768 : sum;
      decision = score >= int'($signed(bias_sram[48][31:16]));
    endfunction

    function void run(const ref event_beats_t beats);
      logic [7:0] inputs [64];
      unpack_event(beats);
      find_clusters();
      match_clusters();
      order_objects();

      foreach (inputs[i]) inputs[i] = 0;
      foreach (sorted[k])
        for (int j = 0; j < 8; j++) inputs[8 * k + j] = sorted[k].component[j];
      run_network(inputs);

      record[0] = {3'd0, 8'(overflow), 4'(sorted.size()), decision, 16'(score), beats[0][31:0]};
      for (int k = 0; k < 8; k++)
        for (int j = 0; j < 8; j++) record[1 + k][8 * j +: 8] = inputs[8 * k + j];
    endfunction

    // parameter SRAM half of a kept cluster
    function logic [31:0] parameter_word(int rank);
      return {8'd0, 4'(clusters[rank].hits), 12'(clusters[rank].ring), 8'(clusters[rank].centre)};
    endfunction

    // diagnostics
    function void print_clusters();
      string layer_name [3] = '{"em", "had", "chamber"};
      $display("  %0d clusters kept, overflow %0d", clusters.size(), overflow);
      foreach (clusters[r])
        $display("  rank %2d step %3d %-7s phi %2d theta %2d total %4d centre %3d ring %4d hits %0d",
                 r, clusters[r].step, layer_name[clusters[r].layer], clusters[r].phi,
                 clusters[r].theta, clusters[r].total, clusters[r].centre, clusters[r].ring,
                 clusters[r].hits);
    endfunction

    function void print_objects();
      foreach (formed[i])
        $display("  object %0d seed layer %0d ranks em %0d had %0d chamber %0d",
                 i, formed[i].seed_layer, formed[i].member[0], formed[i].member[1],
                 formed[i].member[2]);
      foreach (sorted[k])
        $display("  sorted %0d components %p", k, sorted[k].component);
      $display("  score %0d decision %0d", score, decision);
    endfunction

  endclass

endpackage
