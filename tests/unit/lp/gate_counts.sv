// Open cycles of every clock gate, and the events that must open each gate of the low-power version
// bound into every clock_gate, which writes its open cycles at the end of the run
module gate_open_monitor (
  input logic clk,
  input logic enable,
  input logic test_enable
);
  longint open_cycles = 0;

  // The latch passes the enable while clk is low, so the enable at a rising edge opens that cycle.
  always @(posedge clk)
    if (enable === 1'b1 && test_enable !== 1'b1)
      open_cycles++;

  final
    $display("gate open %m %0d", open_cycles);
endmodule

bind clock_gate gate_open_monitor u_gate_open_monitor (
  .clk         (clk),
  .enable      (enable),
  .test_enable (test_enable)
);

module gate_counts;
  longint cycles = 0;
  longint events [string];

`ifdef RAWANG_LP
  // port and handshake events, sampled before each edge
  int result_count = 0;
  int grid_pointer = 0;
  bit [1:0] macro_enable;

  function automatic void add(string name, bit happened);
    if (!events.exists(name))
      events[name] = 0;
    if (happened)
      events[name]++;
  endfunction

  always @(posedge rawang_tb.clk) begin
    bit point_taken;
    bit lookup;
    bit tile_read;
    bit tile_slot;
    bit result_push;
    bit result_pop;
    bit grid_push;
    bit admission;
    bit height;
    bit job;
    bit beat;
    bit header_beat;
    bit load_slot;
    int push_entry;

    point_taken = rawang_tb.dut.pt_tvalid && rawang_tb.dut.pt_tready;
    lookup = rawang_tb.dut.u_terrain_lookup.div_valid;
    tile_read = rawang_tb.dut.u_tile_memory.read_valid;
    tile_slot = rawang_tb.dut.u_tile_memory.read_slot;
    result_push = rawang_tb.dut.u_result_output.res_valid && rawang_tb.dut.u_result_output.res_ready;
    result_pop = rawang_tb.dut.rs_tvalid && rawang_tb.dut.rs_tready;
    grid_push = rawang_tb.dut.u_grid_map.map_valid && rawang_tb.dut.u_grid_map.map_ready;
    admission = rawang_tb.dut.u_point_context.admit_valid && rawang_tb.dut.u_point_context.admit_ready;
    height = rawang_tb.dut.u_point_context.height_valid;
    job = rawang_tb.dut.u_evaluator.job_start;
    beat = rawang_tb.dut.u_tile_loader.beat_taken;
    header_beat = beat && rawang_tb.dut.u_tile_loader.header_count != 2'd3;
    load_slot = rawang_tb.dut.u_tile_loader.load_slot;
    cycles++;

    // terrain lookup: every stage once a lookup
    for (int stage = 1; stage <= 12; stage++)
      add($sformatf("u_terrain_lookup.g_stage_gate[%0d].u_stage_gate", stage), lookup);

    // tile memory: capture of a slot on its reads, select and post on every read
    for (int slot = 0; slot < 2; slot++)
      add($sformatf("u_tile_memory.g_capture[%0d].u_capture_gate", slot), tile_read && tile_slot == 1'(slot));
    add("u_tile_memory.u_access_gate", tile_read);
    add("u_tile_memory.u_select_gate", tile_read);
    add("u_tile_memory.u_post_gate", tile_read);

    // result entries 1 to 7: a push into the entry, or any pop for the entries that shift
    push_entry = result_count - (result_pop ? 1 : 0);
    for (int entry = 1; entry < 8; entry++)
      add($sformatf("u_result_output.g_entry[%0d].g_gated_entry.u_entry_gate", entry),
          (result_push && push_entry == entry) || (result_pop && entry < 7));
    if (rawang_tb.dut.u_result_output.rst_n !== 1'b1)
      result_count = 0;
    else
      result_count += int'(result_push) - int'(result_pop);

    // grid queue entries in push order
    for (int entry = 0; entry < 4; entry++)
      add($sformatf("u_grid_map.g_queue_entry[%0d].u_entry_gate", entry), grid_push && grid_pointer == entry);
    if (rawang_tb.dut.u_grid_map.rst_n !== 1'b1)
      grid_pointer = 0;
    else if (grid_push)
      grid_pointer = (grid_pointer + 1) % 4;

    // tile loader
    for (int slot = 0; slot < 2; slot++)
      add($sformatf("u_tile_loader.g_header[%0d].u_header_gate", slot), header_beat && load_slot == 1'(slot));
    add("u_tile_loader.u_write_gate", beat);

    // point input: two half-points a point through offset and scale, one through each admission stage
    add("u_point_input.u_offset_gate", 0);
    add("u_point_input.u_scale_gate", 0);
    if (point_taken) begin
      events["u_point_input.u_offset_gate"] += 2;
      events["u_point_input.u_scale_gate"] += 2;
    end
    add("u_point_input.u_sample_gate", point_taken);
    add("u_point_input.u_line_gate", point_taken);

    // point context
    add("u_point_context.u_ready_queue_gate", admission || height);
    add("u_point_context.u_job_gate", job);
    add("u_point_context.u_map_queue_gate", height);
    add("u_point_context.u_map_gate", point_taken);

    // coefficient memory: capture after each macro enable, access registers on a request, held denominator a job
    // The macro controls take the core reset at a clock edge, but the capture enables are cleared at once, so an
    // enable in a cycle that the core reset meets is never captured.
    for (int macro = 0; macro < 2; macro++)
      add($sformatf("u_evaluator.u_coeff_memory.g_capture_gate[%0d].u_capture_gate", macro),
          macro_enable[macro] && rawang_tb.dut.u_evaluator.u_coeff_memory.rst_n === 1'b1);
    macro_enable = {rawang_tb.dut.u_evaluator.u_coeff_memory.u_coef_1.enable,
                    rawang_tb.dut.u_evaluator.u_coeff_memory.u_coef_0.enable};
    if (rawang_tb.dut.u_evaluator.u_coeff_memory.rst_n !== 1'b1)
      macro_enable = 2'b00;
    add("u_evaluator.u_coeff_memory.u_access_gate", rawang_tb.dut.u_evaluator.u_coeff_memory.coef_req);
    add("u_evaluator.g_two_lanes.u_held_gate", job);
  end
`else
  always @(posedge rawang_tb.clk)
    cycles++;
`endif

  final begin
    foreach (events[name])
      $display("gate events %s %0d", name, events[name]);
    $display("gate cycles %0d", cycles);
  end
endmodule
