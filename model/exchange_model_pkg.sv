package exchange_model_pkg;

  import exchange_pkg::*;

  // A flag is low, high, or either where the specification leaves the outcome open.
  typedef bit [1:0] flag_t;

  localparam flag_t LOW = 2'd0;
  localparam flag_t HIGH = 2'd1;
  localparam flag_t EITHER = 2'd2;

  localparam int TURNS = 2;
  localparam int REGISTER_SLICE_ID = 0;
  localparam int REGISTER_LANE_EN = 1;
  localparam int REGISTER_VALID_ERR = 2;
  localparam int REGISTER_SPINE_ID = 0;

  // responders of the APB fan-out besides the slices
  localparam int SPINE_PAGE = (1 << (APB_ADDR_BITS - SLICE_ADDR_BITS)) - 1;
  localparam int UNMAPPED = SLICES;
  localparam int SPINE = SLICES + 1;

  typedef struct packed {
    flag_t valid;
    bit known;
    bit [DATA_BITS-1:0] data;
  } bus_t;

  function automatic flag_t flag_of(bit value);
    return value ? HIGH : LOW;
  endfunction

  function automatic flag_t flag_not(flag_t a);
    if (a == EITHER)
      return EITHER;
    return a == HIGH ? LOW : HIGH;
  endfunction

  function automatic flag_t flag_and(flag_t a, flag_t b);
    if (a == LOW || b == LOW)
      return LOW;
    if (a == HIGH && b == HIGH)
      return HIGH;
    return EITHER;
  endfunction

  function automatic flag_t flag_or(flag_t a, flag_t b);
    if (a == HIGH || b == HIGH)
      return HIGH;
    if (a == LOW && b == LOW)
      return LOW;
    return EITHER;
  endfunction

  function automatic flag_t flag_merge(flag_t a, flag_t b);
    return a == b ? a : EITHER;
  endfunction

  function automatic flag_t flag_pick(flag_t select, flag_t when_high, flag_t when_low);
    if (select == HIGH)
      return when_high;
    if (select == LOW)
      return when_low;
    return flag_merge(when_high, when_low);
  endfunction

  function automatic bit flag_matches(flag_t expected, logic observed);
    if (expected == EITHER)
      return 1'b1;
    return observed === (expected == HIGH);
  endfunction

  // bus register
  function automatic bus_t bus_load(flag_t run, flag_t open, bus_t next, bus_t held);
    bus_t result;
    result.valid = flag_and(run, flag_pick(open, next.valid, held.valid));
    if (open == HIGH) begin
      result.known = next.known;
      result.data = next.data;
    end else if (open == LOW) begin
      result.known = held.known;
      result.data = held.data;
    end else begin
      result.known = next.known && held.known && next.data == held.data;
      result.data = next.data;
    end
    return result;
  endfunction

  class exchange_model;

    // xclk domain
    flag_t x_reset_port;
    flag_t x_reset_sync [2];
    flag_t x_reset_top;
    flag_t x_reset_pin;
    flag_t phase_top;
    flag_t phase_pin;
    int drain;
    flag_t lane_seen [3][COLUMN_TILES];
    bus_t injection [SLICES][TILES_PER_SLICE];
    bus_t ring [SLICES][RING_GROUPS][TILES_PER_SLICE];
    bus_t turn [TURNS][RING_GROUPS][TILES_PER_SLICE];
    bus_t receive [SLICES][TILES_PER_SLICE];
    bit [SELECT_BITS-1:0] select [SLICES][TILES_PER_SLICE];
    bit select_known [SLICES][TILES_PER_SLICE];
    bit receive_loaded [COLUMN_TILES];
    flag_t sticky [COLUMN_TILES];
    flag_t request_sync [2][COLUMN_TILES];
    flag_t acknowledge [COLUMN_TILES];

    // pclk domain
    flag_t p_reset_port;
    flag_t p_reset_sync [2];
    flag_t p_reset_top;
    flag_t p_reset_pin;
    flag_t lane_enable [COLUMN_TILES];
    flag_t clear_request [COLUMN_TILES];
    flag_t acknowledge_sync [2][COLUMN_TILES];
    flag_t sticky_seen [3][COLUMN_TILES];
    flag_t busy_before [COLUMN_TILES];
    bit disturbed [COLUMN_TILES];
    flag_t ready [SLICES + 2];
    bit [APB_DATA_BITS-1:0] read_data [SLICES + 2];
    bit [APB_DATA_BITS-1:0] read_known [SLICES + 2];
    flag_t slave_error;

    // next state
    bus_t next_injection [SLICES][TILES_PER_SLICE];
    bus_t next_ring [SLICES][RING_GROUPS][TILES_PER_SLICE];
    bus_t next_turn [TURNS][RING_GROUPS][TILES_PER_SLICE];
    bus_t next_receive [SLICES][TILES_PER_SLICE];

    function new();
      forget();
    endfunction

    // unknown state
    function void forget();
      bus_t unknown_bus;
      unknown_bus.valid = EITHER;
      unknown_bus.known = 1'b0;
      unknown_bus.data = '0;
      x_reset_port = EITHER;
      x_reset_sync[0] = EITHER;
      x_reset_sync[1] = EITHER;
      x_reset_top = EITHER;
      x_reset_pin = EITHER;
      phase_top = EITHER;
      phase_pin = EITHER;
      drain = -1;
      p_reset_port = EITHER;
      p_reset_sync[0] = EITHER;
      p_reset_sync[1] = EITHER;
      p_reset_top = EITHER;
      p_reset_pin = EITHER;
      slave_error = EITHER;
      for (int k = 0; k < COLUMN_TILES; k++) begin
        for (int stage = 0; stage < 3; stage++) begin
          lane_seen[stage][k] = EITHER;
          sticky_seen[stage][k] = EITHER;
        end
        for (int stage = 0; stage < 2; stage++) begin
          request_sync[stage][k] = EITHER;
          acknowledge_sync[stage][k] = EITHER;
        end
        receive_loaded[k] = 1'b1;
        sticky[k] = EITHER;
        acknowledge[k] = EITHER;
        lane_enable[k] = EITHER;
        clear_request[k] = EITHER;
        busy_before[k] = EITHER;
        disturbed[k] = 1'b0;
      end
      for (int j = 0; j < SLICES + 2; j++) begin
        ready[j] = EITHER;
        read_data[j] = '0;
        read_known[j] = '0;
      end
      for (int j = 0; j < SLICES; j++) begin
        for (int t = 0; t < TILES_PER_SLICE; t++) begin
          injection[j][t] = unknown_bus;
          receive[j][t] = unknown_bus;
          select[j][t] = '0;
          select_known[j][t] = 1'b0;
          for (int g = 0; g < RING_GROUPS; g++)
            ring[j][g][t] = unknown_bus;
        end
      end
      for (int b = 0; b < TURNS; b++)
        for (int g = 0; g < RING_GROUPS; g++)
          for (int t = 0; t < TILES_PER_SLICE; t++)
            turn[b][g][t] = unknown_bus;
    endfunction

    function flag_t drain_running();
      if (drain < 0)
        return EITHER;
      return drain > 0 ? HIGH : LOW;
    endfunction

    // output group g of slice j
    function bus_t outgoing(int j, int g, int t);
      if (g == 0)
        return injection[j][t];
      return ring[j][g - 1][t];
    endfunction

    // input group g of slice j
    function bus_t incoming(int j, int g, int t);
      if (j == SLICES / 2)
        return turn[0][g][t];
      if (j == 0)
        return turn[1][g][t];
      return outgoing(j - 1, g, t);
    endfunction

    // selected bus
    function bus_t selected(int j, int t);
      bus_t word;
      word.valid = LOW;
      word.known = 1'b0;
      word.data = '0;
      if (!select_known[j][t]) begin
        for (int s = 0; s < SLICES * TILES_PER_SLICE; s++)
          if (selected_by(j, s).valid != LOW)
            word.valid = EITHER;
        return word;
      end
      return selected_by(j, select[j][t]);
    endfunction

    function bus_t selected_by(int j, int s);
      bus_t word;
      int hops;
      int source;
      word.valid = LOW;
      word.known = 1'b0;
      word.data = '0;
      hops = s / TILES_PER_SLICE;
      source = s % TILES_PER_SLICE;
      if (hops >= SLICES)
        return word;
      if (hops == 0)
        return injection[j][source];
      return ring[j][hops - 1][source];
    endfunction

    // xclk edge
    function void xclk_edge(bit reset_n, bit exchange_en, bit [COLUMN_TILES-1:0] tx_valid,
                            bit [COLUMN_TILES*DATA_BITS-1:0] tx_data,
                            bit [COLUMN_TILES*SELECT_BITS-1:0] rx_sel);
      flag_t run;
      flag_t open;
      flag_t enable [COLUMN_TILES];
      flag_t next_sticky [COLUMN_TILES];
      flag_t next_acknowledge [COLUMN_TILES];
      flag_t load;
      flag_t set;
      flag_t clear;
      flag_t kept;
      bus_t word;
      bus_t sent;
      int k;

      // The reset synchronizer asserts at once and releases through its stages.
      // A reset that is low from power-up has no falling edge, so it may act an edge later.
      if (!reset_n) begin
        x_reset_sync[0] = x_reset_port == HIGH ? LOW : flag_merge(x_reset_sync[0], LOW);
        x_reset_sync[1] = x_reset_port == HIGH ? LOW : flag_merge(x_reset_sync[1], LOW);
      end
      x_reset_port = flag_of(reset_n);
      run = x_reset_pin;
      open = flag_or(flag_or(phase_pin, drain_running()), flag_not(run));

      // lane enable window
      for (k = 0; k < COLUMN_TILES; k++)
        enable[k] = flag_merge(lane_seen[1][k], lane_seen[2][k]);

      // injection and valid errors
      for (int j = 0; j < SLICES; j++) begin
        for (int t = 0; t < TILES_PER_SLICE; t++) begin
          k = j * TILES_PER_SLICE + t;
          sent.valid = flag_and(flag_and(phase_pin, flag_of(tx_valid[k])), enable[k]);
          sent.data = tx_data[k * DATA_BITS +: DATA_BITS];
          sent.known = 1'b1;
          load = flag_and(open, enable[k]);
          next_injection[j][t].valid = flag_and(run, flag_pick(open, sent.valid, injection[j][t].valid));
          if (load == LOW) begin
            next_injection[j][t].data = injection[j][t].data;
            next_injection[j][t].known = injection[j][t].known;
          end else begin
            // In the lane enable window a word is valid only if it was loaded.
            next_injection[j][t].data = sent.data;
            next_injection[j][t].known = load == HIGH || open == HIGH ||
                                         (injection[j][t].known && injection[j][t].data == sent.data);
          end

          set = flag_and(flag_and(run, phase_pin), flag_and(flag_of(tx_valid[k]), flag_not(enable[k])));
          clear = flag_and(request_sync[1][k], flag_not(acknowledge[k]));
          if (disturbed[k])
            kept = flag_merge(sticky[k], LOW);
          else
            kept = flag_and(sticky[k], flag_not(clear));
          next_sticky[k] = flag_and(run, flag_or(set, kept));
          next_acknowledge[k] = flag_and(run, request_sync[1][k]);
        end
      end

      // ring and turn banks
      for (int j = 0; j < SLICES; j++)
        for (int g = 0; g < RING_GROUPS; g++)
          for (int t = 0; t < TILES_PER_SLICE; t++)
            next_ring[j][g][t] = bus_load(run, open, incoming(j, g, t), ring[j][g][t]);
      for (int g = 0; g < RING_GROUPS; g++) begin
        for (int t = 0; t < TILES_PER_SLICE; t++) begin
          next_turn[0][g][t] = bus_load(run, open, outgoing(SLICES / 2 - 1, g, t), turn[0][g][t]);
          next_turn[1][g][t] = bus_load(run, open, outgoing(SLICES - 1, g, t), turn[1][g][t]);
        end
      end

      // receive and select registers
      for (int j = 0; j < SLICES; j++) begin
        for (int t = 0; t < TILES_PER_SLICE; t++) begin
          k = j * TILES_PER_SLICE + t;
          word = selected(j, t);
          load = flag_and(open, enable[k]);
          next_receive[j][t].valid = flag_and(run, flag_pick(open, flag_and(word.valid, enable[k]),
                                                            receive[j][t].valid));
          if (load == LOW) begin
            next_receive[j][t].data = receive[j][t].data;
            next_receive[j][t].known = receive[j][t].known;
          end else if (load == HIGH || open == HIGH) begin
            next_receive[j][t].data = word.data;
            next_receive[j][t].known = word.known;
          end else begin
            next_receive[j][t].data = word.data;
            next_receive[j][t].known = word.known && receive[j][t].known && word.data == receive[j][t].data;
          end
          receive_loaded[k] = load != LOW;

          // the reset value of a select register is not specified
          if (run != HIGH) begin
            select_known[j][t] = 1'b0;
          end else if (open == HIGH) begin
            select[j][t] = rx_sel[k * SELECT_BITS +: SELECT_BITS];
            select_known[j][t] = 1'b1;
          end else if (open == EITHER) begin
            select_known[j][t] = select_known[j][t] && select[j][t] == rx_sel[k * SELECT_BITS +: SELECT_BITS];
          end
        end
      end

      // exchange phase and drain window
      if (run == LOW)
        drain = 0;
      else if (run == EITHER || phase_pin == EITHER)
        drain = -1;
      else if (phase_pin == HIGH)
        drain = DRAIN_CYCLES;
      else if (drain > 0)
        drain = drain - 1;
      phase_pin = flag_and(run, phase_top);
      phase_top = flag_and(x_reset_top, flag_of(exchange_en));

      // synchronizer stages
      for (k = 0; k < COLUMN_TILES; k++) begin
        lane_seen[2][k] = lane_seen[1][k];
        lane_seen[1][k] = lane_seen[0][k];
        lane_seen[0][k] = lane_enable[k];
        request_sync[1][k] = request_sync[0][k];
        request_sync[0][k] = clear_request[k];
        sticky[k] = next_sticky[k];
        acknowledge[k] = next_acknowledge[k];
      end

      x_reset_pin = x_reset_top;
      x_reset_top = x_reset_sync[1];
      x_reset_sync[1] = x_reset_sync[0];
      x_reset_sync[0] = flag_of(reset_n);

      injection = next_injection;
      ring = next_ring;
      turn = next_turn;
      receive = next_receive;
    endfunction

    // edge held off in capture
    function void held_edge();
      for (int k = 0; k < COLUMN_TILES; k++)
        receive_loaded[k] = 1'b0;
    endfunction

    // register read value
    function void register_value(int j, int offset, flag_t busy [COLUMN_TILES],
                                 output bit [APB_DATA_BITS-1:0] value,
                                 output bit [APB_DATA_BITS-1:0] known);
      flag_t now_bit;
      flag_t before_bit;
      flag_t bit_flag;
      int k;
      value = '0;
      known = '1;
      case (offset)
        REGISTER_SLICE_ID: begin
          value[2:0] = j[2:0];
          value[11:8] = TILES_PER_SLICE[3:0];
          value[15:12] = SLICE_REVISION;
        end
        REGISTER_LANE_EN: begin
          for (int t = 0; t < TILES_PER_SLICE; t++) begin
            k = j * TILES_PER_SLICE + t;
            value[t] = lane_enable[k] == HIGH;
            known[t] = lane_enable[k] != EITHER;
          end
        end
        REGISTER_VALID_ERR: begin
          // The synchronized sticky bit may show one pclk cycle later.
          for (int t = 0; t < TILES_PER_SLICE; t++) begin
            k = j * TILES_PER_SLICE + t;
            now_bit = flag_and(flag_not(busy[k]), sticky_seen[1][k]);
            before_bit = flag_and(flag_not(busy_before[k]), sticky_seen[2][k]);
            bit_flag = disturbed[k] ? EITHER : flag_merge(now_bit, before_bit);
            value[t] = bit_flag == HIGH;
            known[t] = bit_flag != EITHER;
          end
        end
        default: ;
      endcase
    endfunction

    // spine page: SPINE_ID, and zero at every other offset
    function bit [APB_DATA_BITS-1:0] spine_register_value(int offset);
      bit [APB_DATA_BITS-1:0] value = '0;
      if (offset == REGISTER_SPINE_ID)
        value[15:12] = SPINE_REVISION;
      return value;
    endfunction

    // read data captured by a responder at its accepting edge
    function void capture_read(int index, flag_t accept, bit pwrite,
                               bit [APB_DATA_BITS-1:0] value, bit [APB_DATA_BITS-1:0] known);
      if (accept == HIGH && !pwrite) begin
        read_data[index] = value;
        read_known[index] = known;
      end else if (accept == EITHER && !pwrite) begin
        read_data[index] = '0;
        read_known[index] = known & ~value;
      end else begin
        read_data[index] = '0;
        read_known[index] = '1;
      end
    endfunction

    // pclk edge
    function void pclk_edge(bit reset_n, bit psel, bit pwrite,
                            bit [APB_ADDR_BITS-1:0] paddr, bit [APB_DATA_BITS-1:0] pwdata);
      flag_t run;
      flag_t busy [COLUMN_TILES];
      flag_t start [COLUMN_TILES];
      flag_t accept;
      flag_t next_ready [SLICES + 2];
      bit [APB_DATA_BITS-1:0] value;
      bit [APB_DATA_BITS-1:0] known;
      int target;
      int offset;
      int k;
      bit active;

      if (!reset_n) begin
        p_reset_sync[0] = p_reset_port == HIGH ? LOW : flag_merge(p_reset_sync[0], LOW);
        p_reset_sync[1] = p_reset_port == HIGH ? LOW : flag_merge(p_reset_sync[1], LOW);
      end
      p_reset_port = flag_of(reset_n);
      run = p_reset_pin;
      target = int'(paddr[APB_ADDR_BITS-1:SLICE_ADDR_BITS]);
      offset = int'(paddr[SLICE_ADDR_BITS-1:2]);

      for (k = 0; k < COLUMN_TILES; k++) begin
        busy[k] = flag_or(clear_request[k], acknowledge_sync[1][k]);
        start[k] = LOW;
      end

      // slices
      for (int j = 0; j < SLICES; j++) begin
        accept = flag_and(run, flag_and(flag_of(psel && target == j), flag_not(ready[j])));
        next_ready[j] = accept;
        register_value(j, offset, busy, value, known);
        capture_read(j, accept, pwrite, value, known);
        for (int t = 0; t < TILES_PER_SLICE; t++) begin
          k = j * TILES_PER_SLICE + t;
          if (pwrite && offset == REGISTER_LANE_EN)
            lane_enable[k] = flag_pick(accept, flag_of(pwdata[t]), lane_enable[k]);
          if (pwrite && offset == REGISTER_VALID_ERR && pwdata[t])
            start[k] = flag_and(accept, flag_not(busy[k]));
          if (run == LOW)
            lane_enable[k] = HIGH;
          else if (run == EITHER)
            lane_enable[k] = flag_merge(lane_enable[k], HIGH);
        end
      end

      // unmapped slice numbers, which read zero
      accept = flag_and(run, flag_and(flag_of(psel && target >= SLICES && target != SPINE_PAGE),
                                      flag_not(ready[UNMAPPED])));
      next_ready[UNMAPPED] = accept;
      slave_error = accept;
      capture_read(UNMAPPED, accept, pwrite, '0, '1);

      // spine page, read only, without error
      accept = flag_and(run, flag_and(flag_of(psel && target == SPINE_PAGE), flag_not(ready[SPINE])));
      next_ready[SPINE] = accept;
      capture_read(SPINE, accept, pwrite, spine_register_value(offset), '1);
      ready = next_ready;

      // clear handshakes
      for (k = 0; k < COLUMN_TILES; k++) begin
        active = clear_request[k] != LOW || acknowledge_sync[0][k] != LOW || acknowledge_sync[1][k] != LOW ||
                 request_sync[0][k] != LOW || request_sync[1][k] != LOW || acknowledge[k] != LOW;
        if (run != HIGH && active)
          disturbed[k] = 1'b1;
        else if (!active)
          disturbed[k] = 1'b0;
        clear_request[k] = flag_and(run, flag_pick(clear_request[k], flag_not(acknowledge_sync[1][k]), start[k]));
        acknowledge_sync[1][k] = acknowledge_sync[0][k];
        acknowledge_sync[0][k] = acknowledge[k];
        sticky_seen[2][k] = sticky_seen[1][k];
        sticky_seen[1][k] = sticky_seen[0][k];
        sticky_seen[0][k] = sticky[k];
        busy_before[k] = busy[k];
      end

      p_reset_pin = p_reset_top;
      p_reset_top = p_reset_sync[1];
      p_reset_sync[1] = p_reset_sync[0];
      p_reset_sync[0] = flag_of(reset_n);
    endfunction

    // expected outputs
    function flag_t rx_valid(int k);
      return receive[k / TILES_PER_SLICE][k % TILES_PER_SLICE].valid;
    endfunction

    function bit rx_data_known(int k);
      return receive[k / TILES_PER_SLICE][k % TILES_PER_SLICE].known;
    endfunction

    function bit [DATA_BITS-1:0] rx_data(int k);
      return receive[k / TILES_PER_SLICE][k % TILES_PER_SLICE].data;
    endfunction

    function bit rx_may_change(int k);
      return receive_loaded[k];
    endfunction

    function flag_t apb_ready();
      flag_t result = LOW;
      for (int j = 0; j < SLICES + 2; j++)
        result = flag_or(result, ready[j]);
      return result;
    endfunction

    function void apb_read(output bit [APB_DATA_BITS-1:0] value, output bit [APB_DATA_BITS-1:0] known);
      bit [APB_DATA_BITS-1:0] ones = '0;
      bit [APB_DATA_BITS-1:0] all_known = '1;
      for (int j = 0; j < SLICES + 2; j++) begin
        ones |= read_data[j] & read_known[j];
        all_known &= read_known[j];
      end
      value = ones;
      known = all_known | ones;
    endfunction

    function flag_t apb_error();
      return slave_error;
    endfunction

    function flag_t sticky_level(int k);
      return sticky[k];
    endfunction

    function flag_t phase_open();
      return flag_or(phase_pin, drain_running());
    endfunction

  endclass

  // One slice at its own ports. The pin registers of xrst_n, presetn and exchange_en are
  // the slice's, and its group clocks take either an xclk edge or one shift phase.
  class slice_model;

    // xclk domain
    flag_t reset_pin;
    flag_t phase_pin;
    int drain;
    flag_t lane_seen [3][TILES_PER_SLICE];
    bus_t injection [TILES_PER_SLICE];
    bus_t ring [RING_BUSES];
    bus_t receive [TILES_PER_SLICE];
    bit [SELECT_BITS-1:0] select [TILES_PER_SLICE];
    bit select_known [TILES_PER_SLICE];
    bit [SELECT_BITS-1:0] select_part [SHIFT_PHASES][TILES_PER_SLICE];
    bit select_part_known [SHIFT_PHASES][TILES_PER_SLICE];
    bit [DATA_BITS-1:0] receive_known [TILES_PER_SLICE];
    bit receive_loaded [TILES_PER_SLICE];
    bit ring_loaded [RING_BUSES];
    bit injection_loaded [TILES_PER_SLICE];
    flag_t sticky [TILES_PER_SLICE];
    flag_t request_sync [2][TILES_PER_SLICE];
    flag_t acknowledge [TILES_PER_SLICE];

    // pclk domain
    flag_t p_reset_pin;
    flag_t lane_enable [TILES_PER_SLICE];
    flag_t clear_request [TILES_PER_SLICE];
    flag_t acknowledge_sync [2][TILES_PER_SLICE];
    flag_t sticky_seen [3][TILES_PER_SLICE];
    flag_t busy_before [TILES_PER_SLICE];
    bit disturbed [TILES_PER_SLICE];
    flag_t ready;
    bit [APB_DATA_BITS-1:0] read_data;
    bit [APB_DATA_BITS-1:0] read_known;
    bit [2:0] slice_id;

    function new(bit [2:0] id);
      slice_id = id;
      forget();
    endfunction

    function void forget();
      bus_t unknown_bus;
      unknown_bus.valid = EITHER;
      unknown_bus.known = 1'b0;
      unknown_bus.data = '0;
      reset_pin = EITHER;
      phase_pin = EITHER;
      drain = -1;
      p_reset_pin = EITHER;
      ready = EITHER;
      read_data = '0;
      read_known = '0;
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        for (int stage = 0; stage < 3; stage++) begin
          lane_seen[stage][t] = EITHER;
          sticky_seen[stage][t] = EITHER;
        end
        for (int stage = 0; stage < 2; stage++) begin
          request_sync[stage][t] = EITHER;
          acknowledge_sync[stage][t] = EITHER;
        end
        injection[t] = unknown_bus;
        receive[t] = unknown_bus;
        receive_known[t] = '0;
        select[t] = '0;
        select_known[t] = 1'b0;
        for (int k = 0; k < SHIFT_PHASES; k++) begin
          select_part[k][t] = '0;
          select_part_known[k][t] = 1'b0;
        end
        receive_loaded[t] = 1'b1;
        injection_loaded[t] = 1'b1;
        sticky[t] = EITHER;
        acknowledge[t] = EITHER;
        lane_enable[t] = EITHER;
        clear_request[t] = EITHER;
        busy_before[t] = EITHER;
        disturbed[t] = 1'b0;
      end
      for (int l = 0; l < RING_BUSES; l++) begin
        ring[l] = unknown_bus;
        ring_loaded[l] = 1'b1;
      end
    endfunction

    function flag_t drain_running();
      if (drain < 0)
        return EITHER;
      return drain > 0 ? HIGH : LOW;
    endfunction

    // the select registers of tiles 6 and 7 lie in all four groups, the others in groups 2 and 3
    function bit select_in_group(int t, int k);
      return k >= 2 || t >= 6;
    endfunction

    function flag_t phase_open();
      return flag_or(flag_or(phase_pin, drain_running()), flag_not(reset_pin));
    endfunction

    // source s of a receive multiplexer
    function bus_t source_bus(int s);
      bus_t word;
      word.valid = LOW;
      word.known = 1'b0;
      word.data = '0;
      if (s >= SLICES * TILES_PER_SLICE)
        return word;
      if (s < TILES_PER_SLICE)
        return injection[s];
      return ring[s - TILES_PER_SLICE];
    endfunction

    function bus_t selected(int t);
      bus_t word;
      if (select_known[t])
        return source_bus(select[t]);
      word.valid = LOW;
      word.known = 1'b0;
      word.data = '0;
      for (int s = 0; s < SLICES * TILES_PER_SLICE; s++)
        if (source_bus(s).valid != LOW)
          word.valid = EITHER;
      return word;
    endfunction

    // data bits that load, as a mask, with the flags of the register
    function bus_t masked(flag_t load, bit [DATA_BITS-1:0] mask, bus_t next, bus_t held);
      bus_t result = held;
      if (load == HIGH) begin
        result.data = (held.data & ~mask) | (next.data & mask);
        result.known = (held.known || mask == '1) && next.known;
      end else if (load == EITHER) begin
        result.data = (held.data & ~mask) | (next.data & mask);
        result.known = held.known && next.known && ((held.data ^ next.data) & mask) == '0;
      end
      return result;
    endfunction

    // An xclk edge clocks every group. A shift phase k clocks the data bits b with
    // b mod 4 = k through gates held open by scan_en, the valid bits on phase 1, the
    // control registers and synchronizers on phase 0 and the selects on phases 2 and 3.
    function void clock_edge(int shift_phase, bit reset_n, bit exchange_en,
                             bit [TILES_PER_SLICE-1:0] tx_valid,
                             bit [TILES_PER_SLICE*DATA_BITS-1:0] tx_data,
                             bit [TILES_PER_SLICE*SELECT_BITS-1:0] rx_sel,
                             bit [RING_BUSES-1:0] in_valid,
                             bit [RING_BUSES*DATA_BITS-1:0] in_data);
      bit shifting = shift_phase >= 0;
      bit [DATA_BITS-1:0] mask;
      bit valid_edge;
      bit control_edge;
      flag_t run;
      flag_t open;
      flag_t gate;
      flag_t enable [TILES_PER_SLICE];
      flag_t load;
      flag_t set;
      flag_t clear;
      flag_t kept;
      bus_t sent;
      bus_t word;
      bus_t next_injection [TILES_PER_SLICE];
      bus_t next_ring [RING_BUSES];
      bus_t next_receive [TILES_PER_SLICE];
      flag_t next_sticky [TILES_PER_SLICE];
      flag_t next_acknowledge [TILES_PER_SLICE];

      for (int b = 0; b < DATA_BITS; b++)
        mask[b] = !shifting || b % SHIFT_PHASES == shift_phase;
      valid_edge = !shifting || shift_phase == VALID_GROUP;
      control_edge = !shifting || shift_phase == CONTROL_GROUP;
      run = reset_pin;
      open = phase_open();
      gate = shifting ? HIGH : open;
      for (int t = 0; t < TILES_PER_SLICE; t++)
        enable[t] = flag_merge(lane_seen[1][t], lane_seen[2][t]);

      // injection registers and valid errors
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        sent.valid = flag_and(flag_and(phase_pin, flag_of(tx_valid[t])), enable[t]);
        sent.data = tx_data[t * DATA_BITS +: DATA_BITS];
        sent.known = 1'b1;
        load = shifting ? HIGH : flag_and(open, enable[t]);
        next_injection[t] = masked(load, mask, sent, injection[t]);
        next_injection[t].valid = valid_edge ? flag_and(run, flag_pick(gate, sent.valid, injection[t].valid))
                                             : injection[t].valid;
        injection_loaded[t] = load != LOW || (valid_edge && gate != LOW);

        set = flag_and(flag_and(run, phase_pin), flag_and(flag_of(tx_valid[t]), flag_not(enable[t])));
        clear = flag_and(request_sync[1][t], flag_not(acknowledge[t]));
        if (disturbed[t])
          kept = flag_merge(sticky[t], LOW);
        else
          kept = flag_and(sticky[t], flag_not(clear));
        next_sticky[t] = flag_and(run, flag_or(set, kept));
        next_acknowledge[t] = flag_and(run, request_sync[1][t]);
      end

      // ring registers
      for (int l = 0; l < RING_BUSES; l++) begin
        word.valid = flag_of(in_valid[l]);
        word.data = in_data[l * DATA_BITS +: DATA_BITS];
        word.known = 1'b1;
        next_ring[l] = masked(gate, mask, word, ring[l]);
        next_ring[l].valid = valid_edge ? flag_and(run, flag_pick(gate, word.valid, ring[l].valid)) : ring[l].valid;
        ring_loaded[l] = gate != LOW;
      end

      // receive registers
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        word = selected(t);
        load = shifting ? HIGH : flag_and(open, enable[t]);
        next_receive[t] = masked(load, mask, word, receive[t]);
        if (load == HIGH)
          receive_known[t] = (receive_known[t] & ~mask) | (mask & {DATA_BITS{word.known}});
        else if (load == EITHER)
          receive_known[t] &= ~(mask & ~({DATA_BITS{word.known}} & ~(word.data ^ receive[t].data)));
        next_receive[t].valid = valid_edge ? flag_and(run, flag_pick(gate, flag_and(word.valid, enable[t]),
                                                                     receive[t].valid))
                                           : receive[t].valid;
        receive_loaded[t] = load != LOW || (valid_edge && gate != LOW);
      end

      // A select is known only where all of its registers hold the same value, and
      // their reset value is not specified.
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        select_known[t] = 1'b1;
        for (int k = 0; k < SHIFT_PHASES; k++) begin
          if (!select_in_group(t, k))
            continue;
          if (!shifting || shift_phase == k) begin
            if (run != HIGH) begin
              select_part_known[k][t] = 1'b0;
            end else if (gate == HIGH) begin
              select_part[k][t] = rx_sel[t * SELECT_BITS +: SELECT_BITS];
              select_part_known[k][t] = 1'b1;
            end else if (gate == EITHER) begin
              select_part_known[k][t] &= select_part[k][t] == rx_sel[t * SELECT_BITS +: SELECT_BITS];
            end
          end
          select[t] = select_part[k][t];
          select_known[t] &= select_part_known[k][t] && select_part[k][t] == select_part[2][t];
        end
      end

      injection = next_injection;
      ring = next_ring;
      receive = next_receive;
      if (!control_edge)
        return;

      // pin registers, drain window and synchronizers
      if (run == LOW)
        drain = 0;
      else if (run == EITHER || phase_pin == EITHER)
        drain = -1;
      else if (phase_pin == HIGH)
        drain = DRAIN_CYCLES;
      else if (drain > 0)
        drain = drain - 1;
      phase_pin = flag_and(run, flag_of(exchange_en));
      reset_pin = flag_of(reset_n);
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        lane_seen[2][t] = lane_seen[1][t];
        lane_seen[1][t] = lane_seen[0][t];
        lane_seen[0][t] = lane_enable[t];
        request_sync[1][t] = request_sync[0][t];
        request_sync[0][t] = clear_request[t];
        sticky[t] = next_sticky[t];
        acknowledge[t] = next_acknowledge[t];
      end
    endfunction

    // edge that clocks no register
    function void idle_edge();
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        receive_loaded[t] = 1'b0;
        injection_loaded[t] = 1'b0;
      end
      for (int l = 0; l < RING_BUSES; l++)
        ring_loaded[l] = 1'b0;
    endfunction

    function void register_value(int offset, flag_t busy [TILES_PER_SLICE],
                                 output bit [APB_DATA_BITS-1:0] value,
                                 output bit [APB_DATA_BITS-1:0] known);
      flag_t now_bit;
      flag_t before_bit;
      flag_t bit_flag;
      value = '0;
      known = '1;
      case (offset)
        REGISTER_SLICE_ID: begin
          value[2:0] = slice_id;
          value[11:8] = TILES_PER_SLICE[3:0];
          value[15:12] = SLICE_REVISION;
        end
        REGISTER_LANE_EN: begin
          for (int t = 0; t < TILES_PER_SLICE; t++) begin
            value[t] = lane_enable[t] == HIGH;
            known[t] = lane_enable[t] != EITHER;
          end
        end
        REGISTER_VALID_ERR: begin
          for (int t = 0; t < TILES_PER_SLICE; t++) begin
            now_bit = flag_and(flag_not(busy[t]), sticky_seen[1][t]);
            before_bit = flag_and(flag_not(busy_before[t]), sticky_seen[2][t]);
            bit_flag = disturbed[t] ? EITHER : flag_merge(now_bit, before_bit);
            value[t] = bit_flag == HIGH;
            known[t] = bit_flag != EITHER;
          end
        end
        default: ;
      endcase
    endfunction

    // pclk edge, or shift phase 0 in shift
    function void pclk_edge(bit reset_n, bit psel, bit pwrite, bit [SLICE_ADDR_BITS-1:0] paddr,
                            bit [APB_DATA_BITS-1:0] pwdata);
      flag_t run = p_reset_pin;
      flag_t busy [TILES_PER_SLICE];
      flag_t start [TILES_PER_SLICE];
      flag_t accept;
      bit [APB_DATA_BITS-1:0] value;
      bit [APB_DATA_BITS-1:0] known;
      int offset = int'(paddr[SLICE_ADDR_BITS-1:2]);
      bit active;

      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        busy[t] = flag_or(clear_request[t], acknowledge_sync[1][t]);
        start[t] = LOW;
      end
      accept = flag_and(run, flag_and(flag_of(psel), flag_not(ready)));
      register_value(offset, busy, value, known);
      if (accept == HIGH && !pwrite) begin
        read_data = value;
        read_known = known;
      end else if (accept == EITHER && !pwrite) begin
        read_data = '0;
        read_known = known & ~value;
      end else begin
        read_data = '0;
        read_known = '1;
      end
      ready = accept;
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        if (pwrite && offset == REGISTER_LANE_EN)
          lane_enable[t] = flag_pick(accept, flag_of(pwdata[t]), lane_enable[t]);
        if (pwrite && offset == REGISTER_VALID_ERR && pwdata[t])
          start[t] = flag_and(accept, flag_not(busy[t]));
        if (run == LOW)
          lane_enable[t] = HIGH;
        else if (run == EITHER)
          lane_enable[t] = flag_merge(lane_enable[t], HIGH);
      end

      // clear handshakes
      for (int t = 0; t < TILES_PER_SLICE; t++) begin
        active = clear_request[t] != LOW || acknowledge_sync[0][t] != LOW || acknowledge_sync[1][t] != LOW ||
                 request_sync[0][t] != LOW || request_sync[1][t] != LOW || acknowledge[t] != LOW;
        if (run != HIGH && active)
          disturbed[t] = 1'b1;
        else if (!active)
          disturbed[t] = 1'b0;
        clear_request[t] = flag_and(run, flag_pick(clear_request[t], flag_not(acknowledge_sync[1][t]), start[t]));
        acknowledge_sync[1][t] = acknowledge_sync[0][t];
        acknowledge_sync[0][t] = acknowledge[t];
        sticky_seen[2][t] = sticky_seen[1][t];
        sticky_seen[1][t] = sticky_seen[0][t];
        sticky_seen[0][t] = sticky[t];
        busy_before[t] = busy[t];
      end
      p_reset_pin = flag_of(reset_n);
    endfunction

    // expected outputs
    function bus_t ring_out(int l);
      if (l < TILES_PER_SLICE)
        return injection[l];
      return ring[l - TILES_PER_SLICE];
    endfunction

    function bit ring_out_loaded(int l);
      if (l < TILES_PER_SLICE)
        return injection_loaded[l];
      return ring_loaded[l - TILES_PER_SLICE];
    endfunction

  endclass

endpackage
