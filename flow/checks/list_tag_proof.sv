// Miter of the collection chain and the core configuration against copies whose chain has a mutated tag register.
module ttf_list_tag_proof (
  input  logic              clk,
  input  logic              reset_n,
  input  logic              status_reset_n,
  input  logic              scan_mode,

  input  logic [11:0]       cand_valid,
  input  logic [11:0][63:0] cand_data,
  input  logic              kept_valid,
  input  logic [11:0]       kept,
  input  logic              kept_tag,

  input  logic              transfer_request,
  input  logic              transfer_valid,
  input  logic [207:0]      transfer_data,
  input  logic              status_acknowledge,
  input  logic [15:0]       dropped_tracks,
  input  logic [7:0]        bad_events,
  input  logic [7:0]        unconfigured_events,
  input  logic              tag_increment,
  input  logic              tag_decrement,
  input  logic              tag_copy,
  input  logic              frame_tag,
  input  logic              replay_tag,
  input  logic              seeds_tag
);

  // REFERENCE AND MUTANT
  // Both pairs see the same inputs. list_tag stays inside each pair, since ttf_config is its only reader.
  logic [1:0]              loaded;
  logic [1:0][11:0]        found;
  logic [1:0]              tau_valid;
  logic [1:0]              tau_last;
  logic [1:0][63:0]        tau_data;
  logic [1:0]              list_done;
  logic [1:0]              list_tag;
  logic [1:0]              transfer_acknowledge;
  logic [1:0]              status_request;
  logic [1:0][34:0]        status_word;
  logic [1:0]              current_copy;
  logic [1:0]              config_valid;
  logic [1:0][14:0]        seed_pt_min;
  logic [1:0]              seed_quality_cut;
  logic [1:0][173:0]       replay_config;
  logic [1:0][17:0]        overlap_r2;

  ttf_collect_chain u_chain (
    .clk        (clk),
    .reset_n    (reset_n),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .loaded     (loaded[0]),
    .found      (found[0]),
    .kept_valid (kept_valid),
    .kept       (kept),
    .kept_tag   (kept_tag),
    .tau_valid  (tau_valid[0]),
    .tau_last   (tau_last[0]),
    .tau_data   (tau_data[0]),
    .list_done  (list_done[0]),
    .list_tag   (list_tag[0])
  );

  ttf_collect_chain_mutant u_mutant_chain (
    .clk        (clk),
    .reset_n    (reset_n),
    .cand_valid (cand_valid),
    .cand_data  (cand_data),
    .loaded     (loaded[1]),
    .found      (found[1]),
    .kept_valid (kept_valid),
    .kept       (kept),
    .kept_tag   (kept_tag),
    .tau_valid  (tau_valid[1]),
    .tau_last   (tau_last[1]),
    .tau_data   (tau_data[1]),
    .list_done  (list_done[1]),
    .list_tag   (list_tag[1])
  );

  for (genvar m = 0; m < 2; m++) begin : g_config
    ttf_config u_config (
      .clk                  (clk),
      .reset_n              (reset_n),
      .status_reset_n       (status_reset_n),
      .scan_mode            (scan_mode),
      .transfer_request     (transfer_request),
      .transfer_valid       (transfer_valid),
      .transfer_data        (transfer_data),
      .transfer_acknowledge (transfer_acknowledge[m]),
      .status_request       (status_request[m]),
      .status_word          (status_word[m]),
      .status_acknowledge   (status_acknowledge),
      .dropped_tracks       (dropped_tracks),
      .bad_events           (bad_events),
      .unconfigured_events  (unconfigured_events),
      .current_copy         (current_copy[m]),
      .config_valid         (config_valid[m]),
      .tag_increment        (tag_increment),
      .tag_decrement        (tag_decrement),
      .tag_copy             (tag_copy),
      .list_done            (list_done[m]),
      .list_tag             (list_tag[m]),
      .frame_tag            (frame_tag),
      .seed_pt_min          (seed_pt_min[m]),
      .seed_quality_cut     (seed_quality_cut[m]),
      .replay_tag           (replay_tag),
      .replay_config        (replay_config[m]),
      .seeds_tag            (seeds_tag),
      .overlap_r2           (overlap_r2[m])
    );
  end

  // TAU PORT RULE
  // A list never starts in the cycle after tau_last, because lists are one event period apart. The rule is
  // taken on the reference's port, so the proof covers every input sequence that keeps it.
  logic tau_last_before = 1'b0;

  always_ff @(posedge clk) begin
    tau_last_before <= tau_last[0];
  end

  // OUTPUTS
  logic same;

  assign same = loaded[0] == loaded[1]
              && found[0] == found[1]
              && tau_valid[0] == tau_valid[1]
              && tau_last[0] == tau_last[1]
              && tau_data[0] == tau_data[1]
              && list_done[0] == list_done[1]
              && transfer_acknowledge[0] == transfer_acknowledge[1]
              && status_request[0] == status_request[1]
              && status_word[0] == status_word[1]
              && current_copy[0] == current_copy[1]
              && config_valid[0] == config_valid[1]
              && seed_pt_min[0] == seed_pt_min[1]
              && seed_quality_cut[0] == seed_quality_cut[1]
              && replay_config[0] == replay_config[1]
              && overlap_r2[0] == overlap_r2[1];

  // list_tag itself counts only where ttf_config takes it, with list_done out of reset. Its check waits one cycle,
  // because the tau port shows a break of the rule in the cycle after that list_done.
  logic tag_differed = 1'b0;

  always_ff @(posedge clk) begin
    tag_differed <= reset_n && list_done[0] && list_tag[0] != list_tag[1];
  end

`ifdef UNRESTRICTED
  // Without the rule the mutant must show, or the miter compares two equal designs.
  always_comb begin
    cover (tag_differed);
  end
`else
  always_comb begin
    assume (!(tau_last_before && tau_valid[0]));
  end

  always_comb begin
    assert (same);
    assert (!tag_differed);
  end

  // A list of either copy completes under the rule.
  always_comb begin
    cover (list_done[0] && list_tag[0]);
    cover (list_done[0] && !list_tag[0]);
  end
`endif

endmodule
