  localparam logic [31:0] ID_VALUE = 32'h554C_0000 + TAPS;
  localparam int COUNTER_MARGIN = 12;
  localparam int RECOVERY_PCLK = 16;
  localparam int RELEASE_PCLK = 5;
  localparam int APB_TIMEOUT = 200;

  // what the bench expects each register to hold
  logic [31:0] register_value [CONFIG_REGISTERS];
  bit register_unsure [CONFIG_REGISTERS];
  int register_unsure_id [CONFIG_REGISTERS];
  logic [31:0] register_before [CONFIG_REGISTERS];

  // counter clears: events counted at most up to base_high, at least from base_low
  int counter_base_low [10];
  int counter_base_high [10];
  longint counter_clear_first [10];
  longint counter_clear_last [10];

  int next_write_id = 0;
  int apb_transfers = 0;
  int apb_reads_checked = 0;
  int apb_errors_seen = 0;
  int transfers_since_reset = 0;
  bit apb_trace = 1'b0;
  initial apb_trace = $test$plusargs("apb_trace");

  function automatic void registers_reset();
    for (int i = 0; i < CONFIG_REGISTERS; i++) begin
      register_value[i] = config_default(i);
      register_unsure[i] = 1'b0;
    end
    for (int i = 0; i < 10; i++) begin
      counter_base_low[i] = 0;
      counter_base_high[i] = 0;
      counter_clear_first[i] = -NEVER;
      counter_clear_last[i] = -NEVER;
    end
  endfunction

  function automatic logic [31:0] routing_now();
    return register_value[CONFIG_ROUTING];
  endfunction

  function automatic int find_write(int id);
    foreach (config_log[i]) if (config_log[i].id == id) return i;
    return -1;
  endfunction

  function automatic bit mapped(int word);
    return (word <= 19) || (word >= 64 && word <= 71) || (word >= 96 && word <= 103);
  endfunction

  function automatic bit read_only(int word);
    return word == 0 || word == 1 || word == 18 || word == 19;
  endfunction

  function automatic int counter_events(int counter, longint c);
    if (counter < 4) return missing_at(counter, c);
    if (counter < 8) return extra_at(counter - 4, c);
    return 0;
  endfunction

  // apb master
  localparam int APB_IDLE = 0;
  localparam int APB_SETUP = 1;
  localparam int APB_ACCESS = 2;
  localparam int APB_DONE = 3;

  int apb_state = APB_IDLE;
  bit request_pending = 1'b0;
  bit request_write = 1'b0;
  logic [11:0] request_address = '0;
  logic [31:0] request_data = '0;
  bit response_ready = 1'b0;
  logic [31:0] response_data;
  bit response_error;
  bit response_aborted;
  longint response_first;
  longint response_last;
  longint response_setup_pcycle;
  longint response_ready_pcycle;
  longint presetn_release_pcycle = -1000;
  int quickest_transfer = 1000;
  bit transfer_saw_reset = 1'b0;
  int transfer_write_id = -1;
  int apb_wait = 0;
  longint rst_release_pcycle = -1000;

  always @(negedge rst_n) begin
    if (apb_state != APB_IDLE) transfer_saw_reset = 1'b1;
    transfers_since_reset = 0;
  end
  always @(negedge presetn) transfers_since_reset = 0;
  always @(posedge rst_n) rst_release_pcycle = pcycle;
  always @(posedge presetn) presetn_release_pcycle = pcycle;

  function automatic void apb_setup();
    int index = config_index(request_address);
    apb_psel = 1'b1;
    apb_penable = 1'b0;
    apb_pwrite = request_write;
    apb_paddr = request_address;
    apb_pwdata = request_data;
    request_pending = 1'b0;
    apb_state = APB_SETUP;
    response_first = cycle;
    response_setup_pcycle = pcycle;
    transfer_saw_reset = (rst_n !== 1'b1);
    transfer_write_id = -1;
    if (apb_pready !== 1'b0) fail("apb_pready is not low in the setup phase");
    if (apb_prdata !== '0) fail("apb_prdata is not zero outside a read completion");
    // a config write may reach clk from now on
    if (request_write && index >= 0 && rst_n === 1'b1) begin
      config_write_t entry;
      entry.id = next_write_id++;
      entry.index = index;
      entry.first = cycle;
      entry.last = NEVER;
      entry.value = request_data & config_mask(index);
      config_log.push_back(entry);
      transfer_write_id = entry.id;
    end
  endfunction

  always @(negedge pclk) begin
    if (presetn !== 1'b1) begin
      apb_psel = 1'b0;
      apb_penable = 1'b0;
      if (apb_state != APB_IDLE) begin
        response_aborted = 1'b1;
        response_ready = 1'b1;
        apb_state = APB_IDLE;
        conclude_transfer();
      end
    end else begin
      if (apb_state == APB_DONE) begin
        apb_psel = 1'b0;
        apb_penable = 1'b0;
        apb_state = APB_IDLE;
      end
      case (apb_state)
        APB_IDLE: begin
          if (request_pending) apb_setup();
          else if (apb_prdata !== '0) fail("apb_prdata is not zero outside a read completion");
        end
        APB_SETUP: begin
          apb_penable = 1'b1;
          apb_state = APB_ACCESS;
          apb_wait = 0;
        end
        default: ;
      endcase
      if (apb_state == APB_ACCESS) begin
        if (apb_pready === 1'b1) begin
          response_data = apb_prdata;
          response_error = apb_pslverr;
          response_aborted = 1'b0;
          response_last = cycle;
          response_ready_pcycle = pcycle;
          response_ready = 1'b1;
          apb_state = APB_DONE;
          conclude_transfer();
          if (!apb_pwrite && $isunknown(apb_prdata)) fail("apb_prdata is unknown in a read completion");
          if ($isunknown(apb_pslverr)) fail("apb_pslverr is unknown at completion");
        end else begin
          if (apb_pready !== 1'b0) fail("apb_pready is unknown");
          if (apb_prdata !== '0) fail("apb_prdata is not zero outside a read completion");
          apb_wait++;
          if (apb_wait > APB_TIMEOUT) begin
            fail($sformatf("apb transfer to %03h never completed", apb_paddr));
            end_run();
          end
        end
      end
    end
  end

  // judges a finished transfer against the register map and the resets
  function automatic void conclude_transfer();
    bit write = request_write;
    logic [11:0] address = request_address;
    logic [31:0] data = request_data;
    int word = (address >> 2) & 10'h3FF;
    int index = config_index(address);
    bit must_fail;
    bit may_fail;

    apb_transfers++;
    if (!response_aborted && !transfer_saw_reset) transfers_since_reset++;
    if (apb_trace)
      $display("apb %s %03h data %08h -> %08h%s%s (clk cycles %0d to %0d)", write ? "write" : "read",
               address, data, response_data, response_error ? " pslverr" : "",
               response_aborted ? " cut by presetn" : "", response_first, response_last);
    if (response_aborted) begin
      // a write cut by presetn may or may not have taken effect
      if (transfer_write_id >= 0) begin
        register_unsure[index] = 1'b1;
        register_unsure_id[index] = transfer_write_id;
        register_before[index] = register_value[index];
        register_value[index] = data & config_mask(index);
      end
      return;
    end

    must_fail = !mapped(word) || (write && read_only(word)) || transfer_saw_reset;
    may_fail = response_setup_pcycle - rst_release_pcycle <= RECOVERY_PCLK;
    if (response_error) apb_errors_seen++;
    // pclk cycles of a transfer that finds both halves idle
    if (!response_error && !may_fail && response_setup_pcycle - presetn_release_pcycle > RECOVERY_PCLK
        && response_ready_pcycle - response_setup_pcycle < quickest_transfer)
      quickest_transfer = int'(response_ready_pcycle - response_setup_pcycle);
    if (must_fail && !response_error)
      fail($sformatf("%s of %03h completed without apb_pslverr", write ? "write" : "read", address));
    if (!must_fail && !may_fail && response_error)
      fail($sformatf("%s of %03h completed with apb_pslverr", write ? "write" : "read", address));

    if (transfer_write_id >= 0) begin
      int position = find_write(transfer_write_id);
      if (response_error) begin
        if (position >= 0) config_log.delete(position);
      end else if (position >= 0) begin
        config_log[position].last = response_last;
        register_value[index] = data & config_mask(index);
        register_unsure[index] = 1'b0;
      end
    end
    if (write && !response_error && word >= 8 && word <= 17) begin
      int counter = word - 8;
      counter_clear_first[counter] = response_first;
      counter_clear_last[counter] = response_last;
      counter_base_low[counter] = counter_events(counter, response_first - COUNTER_MARGIN);
      counter_base_high[counter] = counter_events(counter, response_last);
    end
    if (!write && !response_error) check_read(word, response_data, response_first, response_last);
  endfunction

  // runs one transfer; the outcome is judged as it completes
  task automatic apb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit error, output bit aborted);
    while (apb_state != APB_IDLE || request_pending) @(negedge pclk);
    request_write = write;
    request_address = address;
    request_data = data;
    response_ready = 1'b0;
    request_pending = 1'b1;
    while (!response_ready) @(posedge pclk);
    #0.5;
    read_data = response_data;
    error = response_error;
    aborted = response_aborted;
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit error, aborted;
    apb_transfer(1'b1, address, data, read_data, error, aborted);
  endtask

  task automatic read_register(input logic [11:0] address);
    logic [31:0] read_data;
    bit error, aborted;
    apb_transfer(1'b0, address, 32'h0, read_data, error, aborted);
  endtask

  // register reads that wait for output rounds
  typedef struct {
    int word;
    logic [31:0] value;
    longint first;
    longint last;
    int epoch;
    longint clear_first;
    longint clear_last;
  } deferred_read_t;
  deferred_read_t deferred_reads [$];

  function automatic void check_read(int word, logic [31:0] value, longint first, longint last);
    int index = config_index(word << 2);
    apb_reads_checked++;
    if (index >= 0) begin
      logic [31:0] expected = register_value[index];
      if (register_unsure[index]) begin
        int position = find_write(register_unsure_id[index]);
        if (value == expected) begin
          if (position >= 0) config_log[position].last = last;
          register_unsure[index] = 1'b0;
        end else if (value == register_before[index]) begin
          if (position >= 0) config_log.delete(position);
          register_value[index] = register_before[index];
          register_unsure[index] = 1'b0;
        end else begin
          fail($sformatf("register %03h reads %08h, neither the old %08h nor the new %08h",
                         word << 2, value, register_before[index], expected));
        end
      end else if (value !== expected) begin
        fail($sformatf("register %03h reads %08h, expected %08h", word << 2, value, expected));
      end
    end else if (word == 0) begin
      if (value !== ID_VALUE) fail($sformatf("ID reads %08h, expected %08h", value, ID_VALUE));
    end else if (word == 1) begin
      check_status(value, first, last);
    end else if (word >= 8 && word <= 15 && !start_pending) begin
      judge_counter(word, value, first, last);
    end else if (word >= 8 && word <= 19) begin
      deferred_read_t entry;
      entry.word = word;
      entry.value = value;
      entry.first = first;
      entry.last = last;
      entry.epoch = epoch;
      entry.clear_first = (word >= 16 && word <= 17) ? counter_clear_first[word - 8] : 0;
      entry.clear_last = (word >= 16 && word <= 17) ? counter_clear_last[word - 8] : 0;
      deferred_reads.push_back(entry);
    end
  endfunction

  // missing and extra counts: events before the read's start, at the latest
  // all events up to its end
  function automatic void judge_counter(int word, logic [31:0] value, longint first, longint last);
    int counter = word - 8;
    int low = counter_events(counter, first - COUNTER_MARGIN) - counter_base_high[counter];
    int high = counter_events(counter, last) - counter_base_low[counter];
    if (low < 0) low = 0;
    if (low > 65535) low = 65535;
    if (high > 65535) high = 65535;
    if (value[31:16] != 0 || int'(value[15:0]) < low || int'(value[15:0]) > high)
      fail($sformatf("%s_COUNT%0d reads %0d, expected %0d to %0d",
                     counter < 4 ? "MISSING" : "EXTRA", counter % 4, value, low, high));
  endfunction

  function automatic void check_status(logic [31:0] value, longint first, longint last);
    bit running_low, running_high, detector_low, detector_high;
    if (value[31:2] != 0) fail($sformatf("STATUS reads %08h with undefined bits set", value));
    if (start_known) begin
      longint detector_from = start_cycle + 5 * ROUND_CYCLES + 150;
      longint detector_by = start_cycle + 5 * ROUND_CYCLES + 252 + (latency >= 0 ? latency - 63 : MAX_LATENCY) + 16;
      running_low = (last < start_cycle);
      running_high = (first > start_cycle + 8);
      detector_low = (last < detector_from);
      detector_high = (first > detector_by);
    end else begin
      running_low = !start_pending;
      running_high = 1'b0;
      detector_low = 1'b1;
      detector_high = 1'b0;
    end
    if ((running_low && value[0]) || (running_high && !value[0]))
      fail($sformatf("STATUS bit 0 reads %0d", value[0]));
    if ((detector_low && value[1]) || (detector_high && !value[1]))
      fail($sformatf("STATUS bit 1 reads %0d", value[1]));
  endfunction

  // Saturation counters and exponents depend on rounds still in the pipeline;
  // such reads are judged once those rounds have left the block.
  function automatic bit deferred_ready(deferred_read_t entry);
    longint newest;
    if (entry.epoch != epoch) return 1'b1;
    if (!start_known) return !start_pending;
    if (entry.word < 16) return 1'b1;
    newest = (entry.last - start_cycle - 252) / ROUND_CYCLES;
    return output_rounds > newest;
  endfunction

  function automatic void judge_deferred(deferred_read_t entry);
    if (entry.epoch != epoch) return;
    if (entry.word < 16) begin
      judge_counter(entry.word, entry.value, entry.first, entry.last);
    end else if (entry.word <= 17) begin
      int s = entry.word - 16;
      int low = 0;
      int high = 0;
      longint newest = start_known ? (entry.last - start_cycle - 252 - 64) / ROUND_CYCLES : -1;
      if (entry.last < start_cycle + 252 + 64) newest = -1;
      for (int n = 0; n <= newest; n++) begin
        bit found = 1'b0;
        foreach (saturation_rounds[i]) begin
          if (saturation_rounds[i].epoch == epoch && saturation_rounds[i].round == n) begin
            saturation_round_t round = saturation_rounds[i];
            found = 1'b1;
            if (round.event_low > entry.clear_last && round.event_high < entry.first) low += round.minimum[s];
            if (round.event_high >= entry.clear_first && round.event_low <= entry.last) high += round.maximum[s];
          end
        end
        if (!found) high += 192;
      end
      if (low > 65535) low = 65535;
      if (high > 65535) high = 65535;
      if (entry.value[31:16] != 0 || int'(entry.value[15:0]) < low || int'(entry.value[15:0]) > high)
        fail($sformatf("SATURATION_COUNT%0d reads %0d, expected %0d to %0d", s, entry.value, low, high));
    end else begin
      int s = entry.word - 18;
      bit allowed = 1'b0;
      bit [15:0] seen = '0;
      if (!start_known || entry.last < start_cycle + 252) begin
        allowed = (entry.value == 0);
        seen[0] = 1'b1;
      end else begin
        longint oldest = (entry.first - 16 - start_cycle - 252 - latency + 63) / ROUND_CYCLES;
        longint newest = (entry.last - start_cycle - 252) / ROUND_CYCLES;
        if (entry.first - 16 < start_cycle + 252 + latency - 63) begin
          oldest = 0;
          seen[0] = 1'b1;
          if (entry.value == 0) allowed = 1'b1;
        end
        for (longint n = oldest; n <= newest; n++) begin
          if (n >= 0 && n < output_rounds && output_rounds - n <= RING) begin
            seen[round_exponent[n % RING][s]] = 1'b1;
            if (entry.value == round_exponent[n % RING][s]) allowed = 1'b1;
          end
        end
      end
      if (!allowed)
        fail($sformatf("EXPONENT%0d reads %0d, while the rounds around the read had exponents %b",
                       s, entry.value, seen));
    end
  endfunction

  function automatic void judge_ready_reads();
    for (int i = 0; i < deferred_reads.size(); i++) begin
      if (deferred_ready(deferred_reads[i])) begin
        judge_deferred(deferred_reads[i]);
        deferred_reads.delete(i);
        i--;
      end
    end
  endfunction

  always @(negedge clk) if (deferred_reads.size() != 0) judge_ready_reads();
