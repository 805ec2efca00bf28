module rat_top_pool
  import rat_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [1:0]   go,
  input  logic [5:0]   dst_count,
  input  logic [9:0]   dst_before,
  input  logic [7:0]   dst_valid,
  output logic         tags_for0,
  output logic         tags_for1,
  output logic         tags_for_both,
  output logic [79:0]  dst_tag,
  output logic         refill_none,

  input  logic [15:0]  lane_valid,
  input  logic [159:0] lane_tag,

  output logic [9:0]   free_count,
  output logic         double_free
);

  localparam int SLOTS = 2 * BANKS;
  localparam int LANES = 16;
  localparam int INDEX_W = 7;

  function automatic logic [4:0] ones16(input logic [15:0] bits);
    logic [1:0] level1 [8];
    logic [2:0] level2 [4];
    logic [3:0] level3 [2];
    for (int i = 0; i < 8; i++) begin
      level1[i] = {1'b0, bits[2*i]} + {1'b0, bits[2*i+1]};
    end
    for (int i = 0; i < 4; i++) begin
      level2[i] = {1'b0, level1[2*i]} + {1'b0, level1[2*i+1]};
    end
    for (int i = 0; i < 2; i++) begin
      level3[i] = {1'b0, level2[2*i]} + {1'b0, level2[2*i+1]};
    end
    return {1'b0, level3[0]} + {1'b0, level3[1]};
  endfunction

  // lowest set bit, found within groups of eight and then across groups
  function automatic logic [6:0] find_low(input logic [BANK_TAGS-1:0] bits);
    logic [BANK_TAGS/8-1:0] group_any;
    logic [2:0] local_index [BANK_TAGS/8];
    logic [3:0] group;
    for (int g = 0; g < BANK_TAGS / 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      local_index[g] = '0;
      for (int i = 7; i >= 0; i--) begin
        if (bits[g*8+i]) begin
          local_index[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = BANK_TAGS / 8 - 1; g >= 0; g--) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {group, local_index[group]};
  endfunction

  function automatic logic [6:0] find_high(input logic [BANK_TAGS-1:0] bits);
    logic [BANK_TAGS/8-1:0] group_any;
    logic [2:0] local_index [BANK_TAGS/8];
    logic [3:0] group;
    for (int g = 0; g < BANK_TAGS / 8; g++) begin
      group_any[g] = |bits[g*8 +: 8];
      local_index[g] = '0;
      for (int i = 0; i < 8; i++) begin
        if (bits[g*8+i]) begin
          local_index[g] = 3'(i);
        end
      end
    end
    group = '0;
    for (int g = 0; g < BANK_TAGS / 8; g++) begin
      if (group_any[g]) begin
        group = 4'(g);
      end
    end
    return {group, local_index[group]};
  endfunction

  // two or more bits set, by a tree of pairwise merges, without the find-first and find-last compare
  function automatic logic at_least_two(input logic [BANK_TAGS-1:0] bits);
    logic [BANK_TAGS/16-1:0] any16;
    logic [BANK_TAGS/16-1:0] two16;
    logic                    any_all;
    logic                    two_all;
    for (int g = 0; g < BANK_TAGS / 16; g++) begin
      logic [7:0] any2;
      logic [7:0] two2;
      logic [3:0] any4;
      logic [3:0] two4;
      logic [1:0] any8;
      logic [1:0] two8;
      for (int i = 0; i < 8; i++) begin
        any2[i] = bits[g*16+2*i] | bits[g*16+2*i+1];
        two2[i] = bits[g*16+2*i] & bits[g*16+2*i+1];
      end
      for (int i = 0; i < 4; i++) begin
        any4[i] = any2[2*i] | any2[2*i+1];
        two4[i] = two2[2*i] | two2[2*i+1] | (any2[2*i] & any2[2*i+1]);
      end
      for (int i = 0; i < 2; i++) begin
        any8[i] = any4[2*i] | any4[2*i+1];
        two8[i] = two4[2*i] | two4[2*i+1] | (any4[2*i] & any4[2*i+1]);
      end
      any16[g] = any8[0] | any8[1];
      two16[g] = two8[0] | two8[1] | (any8[0] & any8[1]);
    end
    any_all = 1'b0;
    two_all = 1'b0;
    for (int g = 0; g < BANK_TAGS / 16; g++) begin
      two_all = two_all | two16[g] | (any_all & any16[g]);
      any_all = any_all | any16[g];
    end
    return two_all;
  endfunction

  function automatic logic [BANK_TAGS-1:0] decode(input logic [6:0] index);
    logic [BANK_TAGS-1:0] onehot;
    for (int i = 0; i < BANK_TAGS; i++) begin
      onehot[i] = (index[2:0] == 3'(i % 8)) & (index[6:3] == 4'(i / 8));
    end
    return onehot;
  endfunction

  // a slot stays valid unless it is empty or taken and its bank has no tag left for it
  function automatic logic [2*BANKS-1:0] next_valid(input logic [2*BANKS-1:0] valid,
                                                    input logic [2*BANKS-1:0] take,
                                                    input logic [BANKS-1:0] any,
                                                    input logic [BANKS-1:0] two);
    logic [2*BANKS-1:0] result;
    for (int b = 0; b < BANKS; b++) begin
      logic need0;
      logic need1;
      need0 = !valid[2*b] | take[2*b];
      need1 = !valid[2*b+1] | take[2*b+1];
      result[2*b] = !need0 | any[b];
      result[2*b+1] = !need1 | (need0 ? two[b] : any[b]);
    end
    return result;
  endfunction

  // order position of a slot when the rotation starts at bank start
  function automatic logic [3:0] position(input int slot, input logic [2:0] start);
    logic [2:0] bank;
    bank = 3'(slot / 2) - start;
    return {bank, 1'(slot % 2)};
  endfunction

  // balanced adder tree, since a chain of sums maps to a ripple of full adders
  function automatic logic [6:0] count_free(input logic [BANK_TAGS-1:0] bits);
    logic [5:0] pair [2];
    for (int i = 0; i < 2; i++) begin
      pair[i] = {1'b0, ones16(bits[32*i +: 16])} + {1'b0, ones16(bits[32*i+16 +: 16])};
    end
    return ({1'b0, pair[0]} + {1'b0, pair[1]}) + 7'(ones16(bits[64 +: 16]));
  endfunction

  // tags above the reset maps of all threads
  function automatic logic [BANK_TAGS-1:0] free_at_reset(input int bank);
    logic [BANK_TAGS-1:0] bits;
    for (int i = 0; i < BANK_TAGS; i++) begin
      bits[i] = (BANKS * i + bank) >= THREADS * MAP_ENTRIES;
    end
    return bits;
  endfunction

  logic [BANKS-1:0][BANK_TAGS-1:0] bitmap;
  logic [BANKS-1:0][BANK_TAGS-1:0] bitmap_set;
  logic [BANKS-1:0][BANK_TAGS-1:0] bitmap_clear;
  logic [SLOTS-1:0]                slot_valid;
  logic [INDEX_W-1:0]              slot_index [SLOTS];
  logic [3:0]                      slot_rank [SLOTS];
  logic [4:0]                      slot_total;
  logic [2:0]                      order;
  logic [2:0]                      order_next;

  logic [2:0]                      count0;
  logic [2:0]                      count1;
  logic [3:0]                      count_both;
  logic [3:0]                      want0 [GROUP];
  logic [3:0]                      want1 [GROUP];
  logic [3:0]                      want1_after [GROUP];
  logic [TAG_W-1:0]                pick0 [GROUP];
  logic [TAG_W-1:0]                pick1 [GROUP];
  logic [TAG_W-1:0]                pick1_after [GROUP];

  logic [SLOTS-1:0]                taken;
  logic [SLOTS-1:0]                taken_if [4];
  logic [SLOTS-1:0]                valid_if [4];
  logic [3:0]                      rank_if [4][SLOTS];
  logic [4:0]                      total_if [4];
  logic [BANKS-1:0]                need_first_if [4];
  logic [BANKS-1:0]                take_first_if [4];
  logic [BANKS-1:0]                take_last_if [4];
  logic [INDEX_W-1:0]              fill_index [SLOTS];
  logic [SLOTS-1:0]                valid_next;
  logic [3:0]                      rank_next [SLOTS];

  logic [BANKS-1:0]                bank_any;
  logic [BANKS-1:0]                bank_two;
  logic [INDEX_W-1:0]              bank_first [BANKS];
  logic [INDEX_W-1:0]              bank_last [BANKS];
  logic [BANKS-1:0]                take_first;
  logic [BANKS-1:0]                take_last;

  logic [2:0]                      lane_bank [LANES];
  logic [INDEX_W-1:0]              lane_index [LANES];
  logic [LANES-1:0]                in_prefetch;
  logic [LANES-1:0]                duplicate;
  logic [BANKS-1:0]                lane_bank_hit [LANES];
  logic [BANKS-1:0][BANK_TAGS-1:0] freed;
  logic [BANKS-1:0][BANK_TAGS-1:0] held;
  logic [BANK_TAGS-1:0]            lane_index_hit [LANES];
  logic [LANES-1:0]                prefetch_free;
  logic [LANES-1:0]                duplicate_free;
  logic [BANKS-1:0][BANK_TAGS/16-1:0] already_free;
  logic [BANKS-1:0][BANK_TAGS/16-1:0] already_free_next;

  logic [6:0]                      bank_count [BANKS];
  logic [4:0]                      slot_total_late;

  // tags for the destinations of both port heads
  assign count0 = dst_count[0 +: 3];
  assign count1 = dst_count[3 +: 3];
  assign count_both = {1'b0, count0} + {1'b0, count1};

  assign tags_for0 = slot_total >= {2'b0, count0};
  assign tags_for1 = slot_total >= {2'b0, count1};
  assign tags_for_both = slot_total >= {1'b0, count_both};

  always_comb begin
    for (int p = 0; p < PORTS; p++) begin
      logic [3:0] slot_ahead [GROUP];
      slot_ahead[0] = 4'd0;
      slot_ahead[1] = {3'b0, dst_before[p*5]};
      slot_ahead[2] = {2'b0, dst_before[p*5+1 +: 2]};
      slot_ahead[3] = {2'b0, dst_before[p*5+3 +: 2]};
      for (int s = 0; s < GROUP; s++) begin
        if (p == 0) begin
          want0[s] = slot_ahead[s];
        end
        else begin
          want1[s] = slot_ahead[s];
          want1_after[s] = slot_ahead[s] + {1'b0, count0};
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      pick0[s] = '0;
      pick1[s] = '0;
      pick1_after[s] = '0;
      for (int k = 0; k < SLOTS; k++) begin
        if (slot_valid[k] && slot_rank[k] == want0[s]) begin
          pick0[s] = pick0[s] | {slot_index[k], 3'(k / 2)};
        end
        if (slot_valid[k] && slot_rank[k] == want1[s]) begin
          pick1[s] = pick1[s] | {slot_index[k], 3'(k / 2)};
        end
        if (slot_valid[k] && slot_rank[k] == want1_after[s]) begin
          pick1_after[s] = pick1_after[s] | {slot_index[k], 3'(k / 2)};
        end
      end
    end
  end

  always_comb begin
    for (int s = 0; s < GROUP; s++) begin
      dst_tag[s*TAG_W +: TAG_W] = dst_valid[s] ? pick0[s] : '0;
      if (!dst_valid[GROUP+s]) begin
        dst_tag[(GROUP+s)*TAG_W +: TAG_W] = '0;
      end
      else if (go[0]) begin
        dst_tag[(GROUP+s)*TAG_W +: TAG_W] = pick1_after[s];
      end
      else begin
        dst_tag[(GROUP+s)*TAG_W +: TAG_W] = pick1[s];
      end
    end
  end

  // slots taken for each outcome of the D2 decision, indexed by go
  always_comb begin
    for (int k = 0; k < SLOTS; k++) begin
      taken_if[0][k] = 1'b0;
      taken_if[1][k] = slot_valid[k] & (slot_rank[k] < {1'b0, count0});
      taken_if[2][k] = slot_valid[k] & (slot_rank[k] < {1'b0, count1});
      taken_if[3][k] = slot_valid[k] & (slot_rank[k] < count_both);
    end
  end

  assign taken = taken_if[go];

  // lowest and highest free tag of each bank
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_any[b] = |bitmap[b];
      bank_first[b] = find_low(bitmap[b]);
      bank_last[b] = find_high(bitmap[b]);
      bank_two[b] = at_least_two(bitmap[b]);
    end
  end

  // refill every slot that is empty or taken this cycle, so a slot gives a tag every cycle
  always_comb begin
    for (int c = 0; c < 4; c++) begin
      for (int b = 0; b < BANKS; b++) begin
        logic need0;
        logic need1;
        logic fill0;
        logic fill1;
        need0 = !slot_valid[2*b] | taken_if[c][2*b];
        need1 = !slot_valid[2*b+1] | taken_if[c][2*b+1];
        fill0 = need0 & bank_any[b];
        fill1 = need1 & (need0 ? bank_two[b] : bank_any[b]);
        need_first_if[c][b] = need0;
        take_first_if[c][b] = fill0 | (fill1 & !need0);
        take_last_if[c][b] = fill1 & need0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      take_first[b] = take_first_if[go][b];
      take_last[b] = take_last_if[go][b];
      fill_index[2*b] = bank_first[b];
      fill_index[2*b+1] = need_first_if[go][b] ? bank_last[b] : bank_first[b];
      bitmap_clear[b] = ({BANK_TAGS{take_first[b]}} & decode(bank_first[b]))
                      | ({BANK_TAGS{take_last[b]}} & decode(bank_last[b]));
    end
  end

  // slot valids, ranks in the next rotation and totals for each outcome, so that go only selects
  assign order_next = order + 3'd1;

  always_comb begin
    for (int c = 0; c < 4; c++) begin
      valid_if[c] = next_valid(slot_valid, taken_if[c], bank_any, bank_two);
      for (int i = 0; i < SLOTS; i++) begin
        logic [15:0] ahead;
        for (int j = 0; j < SLOTS; j++) begin
          ahead[j] = valid_if[c][j] & (position(j, order_next) < position(i, order_next));
        end
        rank_if[c][i] = 4'(ones16(ahead));
      end
      total_if[c] = ones16(valid_if[c]);
    end
  end

  assign valid_next = valid_if[go];

  // no empty slot can refill from its bank
  assign refill_none = !(|(valid_if[0] & ~slot_valid));

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      rank_next[i] = rank_if[go][i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid <= '0;
      slot_total <= '0;
      order <= '0;
    end
    else begin
      slot_valid <= valid_next;
      slot_total <= total_if[go];
      order <= order_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SLOTS; k++) begin
      slot_rank[k] <= rank_next[k];
      if (!slot_valid[k] || taken[k]) begin
        slot_index[k] <= fill_index[k];
      end
    end
  end

  // free lanes
  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_bank[l] = lane_tag[l*TAG_W +: 3];
      lane_index[l] = lane_tag[l*TAG_W+3 +: INDEX_W];
      in_prefetch[l] = (slot_valid[{lane_bank[l], 1'b0}] & (slot_index[{lane_bank[l], 1'b0}] == lane_index[l]))
                     | (slot_valid[{lane_bank[l], 1'b1}] & (slot_index[{lane_bank[l], 1'b1}] == lane_index[l]));
      duplicate[l] = 1'b0;
      for (int m = 0; m < l; m++) begin
        if (lane_valid[m] && lane_tag[m*TAG_W +: TAG_W] == lane_tag[l*TAG_W +: TAG_W]) begin
          duplicate[l] = 1'b1;
        end
      end
      for (int b = 0; b < BANKS; b++) begin
        lane_bank_hit[l][b] = lane_valid[l] & (lane_bank[l] == 3'(b));
      end
      for (int i = 0; i < BANK_TAGS; i++) begin
        lane_index_hit[l][i] = (lane_index[l][2:0] == 3'(i % 8)) & (lane_index[l][6:3] == 4'(i / 8));
      end
    end
  end

  // a free of a tag held in a prefetch slot is masked per tag by the slots' own decode, which
  // comes from registers, rather than per lane by the later lane-to-slot compare
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      freed[b] = '0;
      for (int l = 0; l < LANES; l++) begin
        freed[b] = freed[b] | ({BANK_TAGS{lane_bank_hit[l][b]}} & lane_index_hit[l]);
      end
      held[b] = ({BANK_TAGS{slot_valid[2*b]}} & decode(slot_index[2*b]))
              | ({BANK_TAGS{slot_valid[2*b+1]}} & decode(slot_index[2*b+1]));
      bitmap_set[b] = freed[b] & ~held[b];
    end
  end

  // a free of a tag that is already free leaves the bitmap as it is
  always_ff @(posedge clk) begin
    for (int b = 0; b < BANKS; b++) begin
      if (!rst_n) begin
        bitmap[b] <= free_at_reset(b);
      end
      else begin
        bitmap[b] <= (bitmap[b] & ~bitmap_clear[b]) | (~bitmap[b] & bitmap_set[b]);
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : gen_already_free
    for (genvar g = 0; g < BANK_TAGS / 16; g++) begin : gen_group
      assign already_free_next[b][g] = |(bitmap_set[b][g*16 +: 16] & bitmap[b][g*16 +: 16]);
    end
  end

  // double free: the per-lane terms and the already-free test of every sixteen tags are registered and
  // merged one cycle later, because the single merge of all of them was the top's deepest path
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefetch_free <= '0;
      duplicate_free <= '0;
      already_free <= '0;
      double_free <= 1'b0;
    end
    else begin
      prefetch_free <= lane_valid & in_prefetch;
      duplicate_free <= lane_valid & duplicate;
      already_free <= already_free_next;
      double_free <= |prefetch_free | |duplicate_free | |already_free;
    end
  end

  // free count from the bitmap and the prefetch, two cycles behind
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count[b] <= 7'(BANK_TAGS - THREADS * MAP_ENTRIES / BANKS);
      end
      slot_total_late <= '0;
      free_count <= 10'(TAGS - THREADS * MAP_ENTRIES);
    end
    else begin
      for (int b = 0; b < BANKS; b++) begin
        bank_count[b] <= count_free(bitmap[b]);
      end
      slot_total_late <= slot_total;
      free_count <= ((10'(bank_count[0]) + 10'(bank_count[1])) + (10'(bank_count[2]) + 10'(bank_count[3])))
                  + ((10'(bank_count[4]) + 10'(bank_count[5])) + (10'(bank_count[6]) + 10'(bank_count[7])))
                  + 10'(slot_total_late);
    end
  end

endmodule
