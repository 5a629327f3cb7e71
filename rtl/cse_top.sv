// ----------------------------------------------------------------------
// cse_top.sv    LTE cell-search correlator macro
// ----------------------------------------------------------------------

module cse_top
  import cse_pkg::*;
(
  // West edge, sample stream
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        smp_tvalid,
  output logic        smp_tready,
  input  logic [47:0] smp_tdata,
  input  logic        smp_hf_strobe,

  // North edge, packet pair
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        pkt_in_tvalid,
  output logic        pkt_in_tready,
  input  logic        pkt_in_tlast,
  input  logic [63:0] pkt_in_tdata,
  output logic        pkt_out_tvalid,
  input  logic        pkt_out_tready,
  output logic        pkt_out_tlast,
  output logic [63:0] pkt_out_tdata,

  // South edge, test
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Chains are stitched in the layout
  assign scan_out = '0;

  // ------------------------------------------------------------------
  // Packet port and resets
  // ------------------------------------------------------------------

  logic        core_port_rst;
  logic        core_rst;
  logic        packet_rst;
  logic        in_valid;
  logic        in_ready;
  logic [63:0] in_data;
  logic        in_last;
  logic        out_valid;
  logic        out_ready;
  logic [63:0] out_data;
  logic        out_last;

  cse_pkt_bridge u_bridge (
    .clk_core       (clk_core),
    .clk_fab        (clk_fab),
    .rst_core_n     (rst_core_n),
    .rst_fab_n      (rst_fab_n),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .pkt_in_tvalid  (pkt_in_tvalid),
    .pkt_in_tready  (pkt_in_tready),
    .pkt_in_tlast   (pkt_in_tlast),
    .pkt_in_tdata   (pkt_in_tdata),
    .pkt_out_tvalid (pkt_out_tvalid),
    .pkt_out_tready (pkt_out_tready),
    .pkt_out_tlast  (pkt_out_tlast),
    .pkt_out_tdata  (pkt_out_tdata),
    .core_port_rst  (core_port_rst),
    .core_rst       (core_rst),
    .packet_rst     (packet_rst),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_data        (in_data),
    .in_last        (in_last),
    .out_valid      (out_valid),
    .out_ready      (out_ready),
    .out_data       (out_data),
    .out_last       (out_last)
  );

  // ------------------------------------------------------------------
  // Coarse clock gates
  // ------------------------------------------------------------------

  logic             clk_capture;
  logic             clk_array;
  logic             clk_energy;
  logic             clk_map [ROOTS];
  logic             clk_sort;
  logic             clk_ambiguity;
  logic             clk_ref_store;
  logic             clk_packet;

  logic             capture_work;
  logic             window_work;
  logic [ROOTS-1:0] map_work;
  logic             sort_work;
  logic             amb_work;
  logic             load_work;
  logic             rx_active;
  logic             tx_active;
  logic             offset_valid;
  logic [2:0]       offset_beat;

  // Each enable also carries every reset that clears a register below the gate
  cse_clock_gate u_gate_capture (
    .clk         (clk_core),
    .enable      (capture_work || core_rst || core_port_rst || !smp_tready),
    .test_enable (scan_en),
    .gated_clk   (clk_capture)
  );

  cse_clock_gate u_gate_array (
    .clk         (clk_core),
    .enable      (window_work || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_array)
  );

  cse_clock_gate u_gate_energy (
    .clk         (clk_core),
    .enable      (window_work || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_energy)
  );

  cse_clock_gate u_gate_map0 (
    .clk         (clk_core),
    .enable      (map_work[0] || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_map[0])
  );

  cse_clock_gate u_gate_map1 (
    .clk         (clk_core),
    .enable      (map_work[1] || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_map[1])
  );

  cse_clock_gate u_gate_map2 (
    .clk         (clk_core),
    .enable      (map_work[2] || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_map[2])
  );

  cse_clock_gate u_gate_sort (
    .clk         (clk_core),
    .enable      (sort_work || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_sort)
  );

  cse_clock_gate u_gate_ambiguity (
    .clk         (clk_core),
    .enable      (amb_work || offset_valid || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_ambiguity)
  );

  cse_clock_gate u_gate_ref_store (
    .clk         (clk_core),
    .enable      (window_work || amb_work || load_work || core_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_ref_store)
  );

  cse_clock_gate u_gate_packet (
    .clk         (clk_core),
    .enable      (in_valid || rx_active || tx_active || packet_rst),
    .test_enable (scan_en),
    .gated_clk   (clk_packet)
  );

  // ------------------------------------------------------------------
  // Command decoder, registers and report encoder
  // ------------------------------------------------------------------

  logic        reg_write;
  logic [7:0]  reg_write_address;
  logic [31:0] reg_write_value;
  logic [7:0]  reg_read_address;
  logic        reg_write_legal;
  logic        reg_read_legal;
  logic [31:0] reg_read_data;
  logic        search_legal;
  logic        search_accept;
  logic [3:0]  search_halves;
  logic        amb_accept;
  logic [7:0]  command_tag;
  logic        load_valid;
  logic        load_commit;
  logic [1:0]  load_macro;
  logic [5:0]  load_address;
  logic        answer_valid;
  logic [63:0] answer_data;
  logic        answer_candidates;
  logic        answer_taken;

  logic        search_busy;
  logic        amb_busy;
  logic        candidates_valid;
  logic        result_valid;
  logic [3:0]  halves_done;
  logic        energy_clip;
  logic [2:0]  map_clip;
  logic        recording;

  cse_pkt_rx u_pkt_rx (
    .clk               (clk_packet),
    .rst               (packet_rst),
    .in_valid          (in_valid),
    .in_ready          (in_ready),
    .in_data           (in_data),
    .in_last           (in_last),
    .search_busy       (search_busy),
    .amb_busy          (amb_busy),
    .candidates_valid  (candidates_valid),
    .search_legal      (search_legal),
    .reg_write         (reg_write),
    .reg_write_address (reg_write_address),
    .reg_write_value   (reg_write_value),
    .reg_address       (reg_read_address),
    .reg_write_legal   (reg_write_legal),
    .reg_read_legal    (reg_read_legal),
    .reg_read_data     (reg_read_data),
    .search_accept     (search_accept),
    .search_halves     (search_halves),
    .amb_accept        (amb_accept),
    .command_tag       (command_tag),
    .load_valid        (load_valid),
    .load_commit       (load_commit),
    .load_macro        (load_macro),
    .load_address      (load_address),
    .offset_valid      (offset_valid),
    .offset_beat       (offset_beat),
    .answer_valid      (answer_valid),
    .answer_data       (answer_data),
    .answer_candidates (answer_candidates),
    .answer_taken      (answer_taken),
    .loading           (load_work),
    .active            (rx_active)
  );

  logic [9:0]  lag_first;
  logic [7:0]  num_lags;
  logic [3:0]  search_shift;
  logic [3:0]  amb_shift;
  logic [9:0]  strobe_lead;
  logic [9:0]  last_sample;
  logic [10:0] first_sample;

  cse_regs u_regs (
    .clk              (clk_core),
    .rst              (core_rst),
    .write            (reg_write),
    .write_address    (reg_write_address),
    .write_value      (reg_write_value),
    .access_address   (reg_read_address),
    .read_data        (reg_read_data),
    .read_legal       (reg_read_legal),
    .write_legal      (reg_write_legal),
    .search_legal     (search_legal),
    .search_accept    (search_accept),
    .amb_accept       (amb_accept),
    .lag_first        (lag_first),
    .num_lags         (num_lags),
    .search_shift     (search_shift),
    .amb_shift        (amb_shift),
    .strobe_lead      (strobe_lead),
    .last_sample      (last_sample),
    .first_sample     (first_sample),
    .search_busy      (search_busy),
    .amb_busy         (amb_busy),
    .candidates_valid (candidates_valid),
    .result_valid     (result_valid),
    .recording        (recording),
    .halves_done      (halves_done),
    .energy_clip      (energy_clip),
    .map_clip         (map_clip)
  );

  logic [2:0]  body_index;
  logic [31:0] candidate_beat;
  logic [34:0] result_beat;
  logic        candidates_sending;
  logic        results_sending;
  logic        window_pending;
  logic [3:0]  window_number;
  logic        window_taken;
  logic        search_pending;
  logic [3:0]  search_count;
  logic        search_taken;
  logic        amb_pending;
  logic        amb_taken;
  logic [7:0]  search_tag;
  logic [7:0]  amb_tag;

  cse_pkt_tx u_pkt_tx (
    .clk                (clk_packet),
    .rst                (packet_rst),
    .out_valid          (out_valid),
    .out_ready          (out_ready),
    .out_data           (out_data),
    .out_last           (out_last),
    .answer_valid       (answer_valid),
    .answer_data        (answer_data),
    .answer_candidates  (answer_candidates),
    .answer_taken       (answer_taken),
    .window_pending     (window_pending),
    .window_number      (window_number),
    .window_taken       (window_taken),
    .search_pending     (search_pending),
    .search_count       (search_count),
    .search_taken       (search_taken),
    .amb_pending        (amb_pending),
    .amb_taken          (amb_taken),
    .search_tag         (search_tag),
    .amb_tag            (amb_tag),
    .body_index         (body_index),
    .candidate_beat     (candidate_beat),
    .result_beat        (result_beat),
    .candidates_sending (candidates_sending),
    .results_sending    (results_sending),
    .active             (tx_active)
  );

  // ------------------------------------------------------------------
  // Sequencer
  // ------------------------------------------------------------------

  logic                  record_start;
  logic                  frozen;
  logic [8:0]            strobe_address;
  logic                  tap_valid;
  logic [5:0]            tap_index;
  logic                  tap_first;
  logic                  tap_last;
  logic [1:0]            pass_root;
  logic [7:0]            pass_word;
  logic [GROUP_BITS-1:0] pass_group;
  logic                  pass_zero;
  logic                  pass_forward;
  logic                  pass_final;
  logic                  window_read_valid;
  logic [8:0]            window_read_address;
  logic                  final_write;
  logic [ROOTS-1:0]      bank_final_write;
  logic                  sort_start;
  logic                  sort_done;
  logic                  amb_go;
  logic                  amb_done;

  assign final_write = |bank_final_write;

  cse_sequencer u_sequencer (
    .clk                (clk_core),
    .rst                (core_rst),
    .search_start       (search_accept),
    .search_halves      (search_halves),
    .amb_start          (amb_accept),
    .command_tag        (command_tag),
    .lag_first          (lag_first),
    .num_lags           (num_lags),
    .record_start       (record_start),
    .frozen             (frozen),
    .strobe_address     (strobe_address),
    .tap_valid          (tap_valid),
    .tap_index          (tap_index),
    .tap_first          (tap_first),
    .tap_last           (tap_last),
    .pass_root          (pass_root),
    .pass_word          (pass_word),
    .pass_group         (pass_group),
    .pass_zero          (pass_zero),
    .pass_forward       (pass_forward),
    .pass_final         (pass_final),
    .capture_valid      (window_read_valid),
    .capture_address    (window_read_address),
    .final_write        (final_write),
    .sort_start         (sort_start),
    .sort_done          (sort_done),
    .candidates_sending (candidates_sending),
    .amb_go             (amb_go),
    .amb_done           (amb_done),
    .results_sending    (results_sending),
    .window_pending     (window_pending),
    .window_number      (window_number),
    .window_taken       (window_taken),
    .search_pending     (search_pending),
    .search_count       (search_count),
    .search_taken       (search_taken),
    .amb_pending        (amb_pending),
    .amb_taken          (amb_taken),
    .search_tag         (search_tag),
    .amb_tag            (amb_tag),
    .search_busy        (search_busy),
    .amb_busy           (amb_busy),
    .candidates_valid   (candidates_valid),
    .result_valid       (result_valid),
    .halves_done        (halves_done),
    .capture_work       (capture_work),
    .window_work        (window_work),
    .map_work           (map_work),
    .sort_work          (sort_work),
    .amb_work           (amb_work)
  );

  // ------------------------------------------------------------------
  // Capture and reference store
  // ------------------------------------------------------------------

  logic        amb_capture_valid;
  logic [8:0]  amb_capture_address;
  logic [47:0] capture_sample;
  logic        amb_reference_valid;
  logic [5:0]  amb_reference_tap;
  logic [4:0]  amb_reference_sequence;
  logic [7:0]  amb_reference;
  logic [8*ROWS-1:0] pss_reference;

  cse_capture u_capture (
    .clk            (clk_capture),
    .rst            (core_rst),
    .port_rst       (core_port_rst),
    .smp_tvalid     (smp_tvalid),
    .smp_tready     (smp_tready),
    .smp_tdata      (smp_tdata),
    .smp_hf_strobe  (smp_hf_strobe),
    .record_start   (record_start),
    .strobe_lead    (strobe_lead),
    .last_sample    (last_sample),
    .recording      (recording),
    .frozen         (frozen),
    .strobe_address (strobe_address),
    .read_valid     (window_read_valid || amb_capture_valid),
    .read_address   (window_read_valid ? window_read_address : amb_capture_address),
    .read_sample    (capture_sample)
  );

  cse_ref_store u_ref_store (
    .clk           (clk_ref_store),
    .rst           (core_rst),
    .load_valid    (load_valid),
    .load_data     (in_data),
    .load_commit   (load_commit),
    .load_macro    (load_macro),
    .load_address  (load_address),
    .pss_valid     (tap_valid),
    .pss_root      (pass_root),
    .pss_tap       (tap_index),
    .pss_group     (pass_group),
    .pss_reference (pss_reference),
    .amb_valid     (amb_reference_valid),
    .amb_tap       (amb_reference_tap),
    .amb_sequence  (amb_reference_sequence),
    .amb_reference (amb_reference)
  );

  // ------------------------------------------------------------------
  // Correlator array and energy
  // ------------------------------------------------------------------

  logic                  result_valid_array;
  logic [ACC_BITS-1:0]   result_i;
  logic [ACC_BITS-1:0]   result_q;
  logic [1:0]            result_root;
  logic [7:0]            result_word;
  logic [GROUP_BITS-1:0] result_group;
  logic [ROW_BITS-1:0]   result_row;
  logic                  result_first;
  logic                  result_last;
  logic                  result_final;
  logic                  result_zero;
  logic                  result_forward;

  cse_array u_array (
    .clk            (clk_array),
    .rst            (core_rst),
    .tap_valid      (tap_valid),
    .tap_first      (tap_first),
    .tap_last       (tap_last),
    .pass_root      (pass_root),
    .pass_word      (pass_word),
    .pass_group     (pass_group),
    .pass_zero      (pass_zero),
    .pass_forward   (pass_forward),
    .pass_final     (pass_final),
    .sample         (capture_sample),
    .reference      (pss_reference),
    .result_valid   (result_valid_array),
    .result_i       (result_i),
    .result_q       (result_q),
    .result_root    (result_root),
    .result_word    (result_word),
    .result_group   (result_group),
    .result_row     (result_row),
    .result_first   (result_first),
    .result_last    (result_last),
    .result_final   (result_final),
    .result_zero    (result_zero),
    .result_forward (result_forward)
  );

  localparam int SIDE = 2 + 8 + GROUP_BITS + ROW_BITS + 5;

  logic [SIDE-1:0]   early_side;
  logic              early_valid;
  logic [SIDE-1:0]   energy_side;
  logic              energy_valid;
  logic [ENERGY-1:0] energy;

  cse_energy #(
    .SIDE (SIDE),
    .CLIP (1'b1)
  ) u_energy (
    .clk         (clk_energy),
    .rst         (core_rst),
    .shift       (search_shift),
    .in_valid    (result_valid_array),
    .in_i        (result_i),
    .in_q        (result_q),
    .in_side     ({result_root, result_word, result_group, result_row, result_first, result_last,
                   result_final, result_zero, result_forward}),
    .early_valid (early_valid),
    .early_side  (early_side),
    .out_valid   (energy_valid),
    .out_energy  (energy),
    .out_side    (energy_side),
    .clipped     (energy_clip)
  );

  logic [1:0]            request_root;
  logic [7:0]            request_word;
  logic                  request_first;
  logic                  request_forward;
  logic [1:0]            energy_root;
  logic [7:0]            energy_word;
  logic [GROUP_BITS-1:0] energy_group;
  logic [ROW_BITS-1:0]   energy_row;
  logic                  energy_first;
  logic                  energy_last;
  logic                  energy_final;
  logic                  energy_zero;
  logic                  energy_forward;

  assign request_root    = early_side[SIDE-1 -: 2];
  assign request_word    = early_side[SIDE-3 -: 8];
  assign request_first   = early_side[4];
  assign request_forward = early_side[0];

  assign {energy_root, energy_word, energy_group, energy_row, energy_first, energy_last,
          energy_final, energy_zero, energy_forward} = energy_side;

  // ------------------------------------------------------------------
  // Map banks and sort
  // ------------------------------------------------------------------

  logic              bank_read;
  logic [7:0]        bank_word;
  logic              bank_load;
  logic              bank_shift;
  logic [ENERGY-1:0] sort_bin [ROOTS];

  cse_map_bank #(
    .BANK (0)
  ) u_map0 (
    .clk             (clk_map[0]),
    .rst             (core_rst),
    .request_valid   (early_valid && request_first),
    .request_root    (request_root),
    .request_forward (request_forward),
    .request_word    (request_word),
    .energy_valid    (energy_valid),
    .energy          (energy),
    .energy_root     (energy_root),
    .energy_word     (energy_word),
    .energy_group    (energy_group),
    .energy_row      (energy_row),
    .energy_first    (energy_first),
    .energy_last     (energy_last),
    .energy_final    (energy_final),
    .energy_zero     (energy_zero),
    .energy_forward  (energy_forward),
    .sort_mode       (sort_work),
    .sort_read       (bank_read),
    .sort_word       (bank_word),
    .sort_load       (bank_load),
    .sort_shift      (bank_shift),
    .sort_bin        (sort_bin[0]),
    .final_write     (bank_final_write[0]),
    .clipped         (map_clip[0])
  );

  cse_map_bank #(
    .BANK (1)
  ) u_map1 (
    .clk             (clk_map[1]),
    .rst             (core_rst),
    .request_valid   (early_valid && request_first),
    .request_root    (request_root),
    .request_forward (request_forward),
    .request_word    (request_word),
    .energy_valid    (energy_valid),
    .energy          (energy),
    .energy_root     (energy_root),
    .energy_word     (energy_word),
    .energy_group    (energy_group),
    .energy_row      (energy_row),
    .energy_first    (energy_first),
    .energy_last     (energy_last),
    .energy_final    (energy_final),
    .energy_zero     (energy_zero),
    .energy_forward  (energy_forward),
    .sort_mode       (sort_work),
    .sort_read       (bank_read),
    .sort_word       (bank_word),
    .sort_load       (bank_load),
    .sort_shift      (bank_shift),
    .sort_bin        (sort_bin[1]),
    .final_write     (bank_final_write[1]),
    .clipped         (map_clip[1])
  );

  cse_map_bank #(
    .BANK (2)
  ) u_map2 (
    .clk             (clk_map[2]),
    .rst             (core_rst),
    .request_valid   (early_valid && request_first),
    .request_root    (request_root),
    .request_forward (request_forward),
    .request_word    (request_word),
    .energy_valid    (energy_valid),
    .energy          (energy),
    .energy_root     (energy_root),
    .energy_word     (energy_word),
    .energy_group    (energy_group),
    .energy_row      (energy_row),
    .energy_first    (energy_first),
    .energy_last     (energy_last),
    .energy_final    (energy_final),
    .energy_zero     (energy_zero),
    .energy_forward  (energy_forward),
    .sort_mode       (sort_work),
    .sort_read       (bank_read),
    .sort_word       (bank_word),
    .sort_load       (bank_load),
    .sort_shift      (bank_shift),
    .sort_bin        (sort_bin[2]),
    .final_write     (bank_final_write[2]),
    .clipped         (map_clip[2])
  );

  cse_sort u_sort (
    .clk             (clk_sort),
    .rst             (core_rst),
    .start           (sort_start),
    .lags            (num_lags),
    .bank_read       (bank_read),
    .bank_word       (bank_word),
    .bank_load       (bank_load),
    .bank_shift      (bank_shift),
    .bin_root0       (sort_bin[0]),
    .bin_root1       (sort_bin[1]),
    .bin_root2       (sort_bin[2]),
    .done            (sort_done),
    .candidate_index (body_index),
    .candidate_beat  (candidate_beat)
  );

  // ------------------------------------------------------------------
  // Ambiguity check
  // ------------------------------------------------------------------

  cse_ambiguity u_ambiguity (
    .clk                (clk_ambiguity),
    .rst                (core_rst),
    .offset_valid       (offset_valid),
    .offset_beat        (offset_beat),
    .offset_data        (in_data),
    .start              (amb_go),
    .shift              (amb_shift),
    .strobe_address     (strobe_address),
    .first_sample       (first_sample),
    .last_sample        (last_sample),
    .capture_valid      (amb_capture_valid),
    .capture_address    (amb_capture_address),
    .capture_sample     (capture_sample),
    .reference_valid    (amb_reference_valid),
    .reference_tap      (amb_reference_tap),
    .reference_sequence (amb_reference_sequence),
    .reference          (amb_reference),
    .done               (amb_done),
    .result_index       (body_index),
    .result_beat        (result_beat)
  );

endmodule
