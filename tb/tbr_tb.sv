`timescale 1ns / 1ps

module tbr_tb;

  localparam int STEP_WORDS = 4096;
  localparam int RX_WORDS = 16384;
  localparam int RECORD_WORDS = 24;
  localparam int RECORDS = 512;
  localparam int OWN_RECORD = 500;  // first record that the bench writes itself
  localparam int MAX_DESC = 512;
  localparam int MAX_INDEX = 1024;
  localparam int BUF_BYTES = 131072;
  localparam int LOG_SIZE = 4096;
  localparam int QUEUE = 64;
  localparam int AXI_QUEUE = 512;
  localparam int MEM_WORDS = 65536;

  localparam logic [7:0] OP_WAIT = 8'h01;
  localparam logic [7:0] OP_REG_WRITE = 8'h02;
  localparam logic [7:0] OP_REG_READ = 8'h03;
  localparam logic [7:0] OP_RING_PASS = 8'h04;
  localparam logic [7:0] OP_HQ_TID = 8'h05;
  localparam logic [7:0] OP_POST = 8'h06;
  localparam logic [7:0] OP_RX = 8'h07;
  localparam logic [7:0] OP_WAIT_IDLE = 8'h08;
  localparam logic [7:0] OP_RESET = 8'h09;
  localparam logic [7:0] OP_PHY_MODE = 8'h0A;
  localparam logic [7:0] OP_AXI_MODE = 8'h0B;
  localparam logic [7:0] OP_WAIT_AXI_BUSY = 8'h0C;
  localparam logic [7:0] OP_CHECK_DRAINED = 8'h0D;
  localparam logic [7:0] OP_HQ_RAW = 8'h0E;
  localparam logic [7:0] OP_WAIT_RESTART = 8'h0F;
  localparam logic [7:0] OP_WAIT_TX = 8'h11;
  localparam logic [7:0] OP_STS_MODE = 8'h12;
  localparam logic [7:0] OP_FIGURES = 8'h13;
  localparam logic [7:0] OP_WAIT_RING = 8'h14;
  localparam logic [7:0] OP_EXPECT_STATUS = 8'h15;
  localparam logic [7:0] OP_AXI_HOLD = 8'h16;
  localparam logic [7:0] OP_WAIT_MPDU_END = 8'h17;
  localparam logic [7:0] OP_WAIT_STATUS_OFFERED = 8'h18;
  localparam logic [7:0] OP_END = 8'hFF;

  localparam int F_RESPOND = 1 << 0;
  localparam int F_EXACT_AC = 1 << 3;
  localparam int F_NULL = 1 << 6;
  localparam int F_EOF_ONLY = 1 << 7;
  localparam int F_PACKED = 1 << 8;
  localparam int F_COUNT = 1 << 9;

  // CLOCKS
  real core_period = 1.0;
  logic clk_core = 1'b0;
  logic clk_phy = 1'b0;
  logic clk_fab = 1'b0;
  logic clk_ring = 1'b0;

  initial begin
    if ($value$plusargs("period_ns=%f", core_period)) begin
      $display("clk_core period %0.3f ns", core_period);
    end
  end

`ifdef PHY_FIFO_DEPTH
  initial $display("PHY_FIFO_DEPTH %0d", `PHY_FIFO_DEPTH);
`endif

  always #(core_period / 2.0) clk_core = ~clk_core;
  always #1.5625 clk_phy = ~clk_phy;
  always #0.625 clk_fab = ~clk_fab;
  always #5.0 clk_ring = ~clk_ring;

  // DUT
  logic rst_core_n = 1'b0;
  logic rst_phy_n = 1'b0;
  logic rst_fab_n = 1'b0;
  logic rst_ring_n = 1'b0;

  logic [2:0] rx_valid = '0;
  logic [2:0] rx_ready;
  logic [31:0] rx_data [3];
  logic [2:0] rx_first = '0;
  logic [2:0] rx_last = '0;
  logic [1:0] rx_bytes [3];
  logic [2:0] tx_valid;
  logic [2:0] tx_ready = '0;
  logic [31:0] tx_data [3];
  logic [2:0] tx_first;
  logic [2:0] tx_last;
  logic [1:0] tx_bytes [3];
  logic [2:0] tx_abort;
  logic [2:0] txvec_valid;
  logic [2:0] txvec_ready = '0;
  logic [31:0] txvec_data [3];
  logic [2:0] txvec_first;
  logic [2:0] txvec_last;

  logic axi_arvalid;
  logic axi_arready = 1'b0;
  logic [31:0] axi_araddr;
  logic [7:0] axi_arlen;
  logic [2:0] axi_arsize;
  logic [1:0] axi_arburst;
  logic [3:0] axi_arid;
  logic axi_rvalid = 1'b0;
  logic axi_rready;
  logic [127:0] axi_rdata = '0;
  logic [1:0] axi_rresp = '0;
  logic axi_rlast = 1'b0;
  logic [3:0] axi_rid = '0;

  logic hq_upd_valid = 1'b0;
  logic hq_upd_ready;
  logic [63:0] hq_upd_data = '0;
  logic hq_sts_valid;
  logic hq_sts_ready = 1'b0;
  logic [63:0] hq_sts_data;

  logic ring_in_valid = 1'b0;
  logic ring_in_ready;
  logic [15:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1'b0;
  logic [15:0] ring_out_data;

  initial begin
    for (int l = 0; l < 3; l++) begin
      rx_data[l] = '0;
      rx_bytes[l] = '0;
    end
  end

`ifdef PHY_FIFO_DEPTH
  tbr_top #(.PHY_FIFO_DEPTH(`PHY_FIFO_DEPTH)) dut (
`else
  tbr_top dut (
`endif
    .clk_core(clk_core),
    .rst_core_n(rst_core_n),
    .clk_phy(clk_phy),
    .rst_phy_n(rst_phy_n),
    .clk_fab(clk_fab),
    .rst_fab_n(rst_fab_n),
    .clk_ring(clk_ring),
    .rst_ring_n(rst_ring_n),
    .phy0_rx_valid(rx_valid[0]),
    .phy0_rx_ready(rx_ready[0]),
    .phy0_rx_data(rx_data[0]),
    .phy0_rx_first(rx_first[0]),
    .phy0_rx_last(rx_last[0]),
    .phy0_rx_bytes(rx_bytes[0]),
    .phy0_tx_valid(tx_valid[0]),
    .phy0_tx_ready(tx_ready[0]),
    .phy0_tx_data(tx_data[0]),
    .phy0_tx_first(tx_first[0]),
    .phy0_tx_last(tx_last[0]),
    .phy0_tx_bytes(tx_bytes[0]),
    .phy0_tx_abort(tx_abort[0]),
    .phy0_txvec_valid(txvec_valid[0]),
    .phy0_txvec_ready(txvec_ready[0]),
    .phy0_txvec_data(txvec_data[0]),
    .phy0_txvec_first(txvec_first[0]),
    .phy0_txvec_last(txvec_last[0]),
    .phy1_rx_valid(rx_valid[1]),
    .phy1_rx_ready(rx_ready[1]),
    .phy1_rx_data(rx_data[1]),
    .phy1_rx_first(rx_first[1]),
    .phy1_rx_last(rx_last[1]),
    .phy1_rx_bytes(rx_bytes[1]),
    .phy1_tx_valid(tx_valid[1]),
    .phy1_tx_ready(tx_ready[1]),
    .phy1_tx_data(tx_data[1]),
    .phy1_tx_first(tx_first[1]),
    .phy1_tx_last(tx_last[1]),
    .phy1_tx_bytes(tx_bytes[1]),
    .phy1_tx_abort(tx_abort[1]),
    .phy1_txvec_valid(txvec_valid[1]),
    .phy1_txvec_ready(txvec_ready[1]),
    .phy1_txvec_data(txvec_data[1]),
    .phy1_txvec_first(txvec_first[1]),
    .phy1_txvec_last(txvec_last[1]),
    .phy2_rx_valid(rx_valid[2]),
    .phy2_rx_ready(rx_ready[2]),
    .phy2_rx_data(rx_data[2]),
    .phy2_rx_first(rx_first[2]),
    .phy2_rx_last(rx_last[2]),
    .phy2_rx_bytes(rx_bytes[2]),
    .phy2_tx_valid(tx_valid[2]),
    .phy2_tx_ready(tx_ready[2]),
    .phy2_tx_data(tx_data[2]),
    .phy2_tx_first(tx_first[2]),
    .phy2_tx_last(tx_last[2]),
    .phy2_tx_bytes(tx_bytes[2]),
    .phy2_tx_abort(tx_abort[2]),
    .phy2_txvec_valid(txvec_valid[2]),
    .phy2_txvec_ready(txvec_ready[2]),
    .phy2_txvec_data(txvec_data[2]),
    .phy2_txvec_first(txvec_first[2]),
    .phy2_txvec_last(txvec_last[2]),
    .axi_arvalid(axi_arvalid),
    .axi_arready(axi_arready),
    .axi_araddr(axi_araddr),
    .axi_arlen(axi_arlen),
    .axi_arsize(axi_arsize),
    .axi_arburst(axi_arburst),
    .axi_arid(axi_arid),
    .axi_rvalid(axi_rvalid),
    .axi_rready(axi_rready),
    .axi_rdata(axi_rdata),
    .axi_rresp(axi_rresp),
    .axi_rlast(axi_rlast),
    .axi_rid(axi_rid),
    .hq_upd_valid(hq_upd_valid),
    .hq_upd_ready(hq_upd_ready),
    .hq_upd_data(hq_upd_data),
    .hq_sts_valid(hq_sts_valid),
    .hq_sts_ready(hq_sts_ready),
    .hq_sts_data(hq_sts_data),
    .ring_in_valid(ring_in_valid),
    .ring_in_ready(ring_in_ready),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_ready(ring_out_ready),
    .ring_out_data(ring_out_data),
    .scan_en(1'b0),
    .scan_mode(1'b0),
    .scan_in(8'h00),
    .scan_out()
  );

  // CASE FILES
  string test_name;
  logic [127:0] steps [STEP_WORDS];
  logic [35:0] rx_words [RX_WORDS];
  logic [31:0] records [RECORDS * RECORD_WORDS];
  logic [63:0] descs [4 * MAX_DESC];
  logic [31:0] params [16];
  logic [127:0] mem [MEM_WORDS];

  // ERRORS
  int errors = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %0t: %s", $realtime, message);
    $error("%s", message);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // CYCLE COUNTS
  longint core_cycle = 0;
  longint fab_cycle = 0;
  always @(posedge clk_core) core_cycle <= core_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  // RESET STATE OF THE BENCH MODELS
  bit phy_down = 1'b1;
  bit core_down = 1'b1;
  bit fab_down = 1'b1;
  bit ring_down = 1'b1;
  bit core_first = 1'b0;
  bit trace = 1'b0;
  // The bench holds its own ready inputs low for a few cycles after a release, because
  // the block's synchronised internal reset may still be arriving.
  int core_grace = 0;
  int phy_grace = 0;
  int fab_grace = 0;
  int ring_grace = 0;
  bit fab_first = 1'b0;
  bit ring_first = 1'b0;

  // MODES
  int phy_mode = 0;
  bit txvec_hold [3] = '{1'b0, 1'b0, 1'b0};
  int sts_mode = 0;
  int axi_latency_min = 4;
  int axi_latency_max = 40;
  int axi_stall = 0;
  bit axi_hold = 1'b0;
  bit abort_allowed = 1'b0;         // a slow fabric may underrun any PSDU

  // HELPERS
  function automatic logic [7:0] crc8(logic [15:0] d);
    logic [7:0] c = 8'hFF;
    logic [7:0] r;
    for (int i = 0; i < 16; i++) begin
      logic feedback = c[7] ^ d[i];
      c = {c[6:0], 1'b0} ^ (feedback ? 8'h07 : 8'h00);
    end
    c = ~c;
    for (int i = 0; i < 8; i++) r[i] = c[7 - i];
    return r;
  endfunction

  function automatic logic [7:0] mem_byte(logic [31:0] address);
    return mem[address[19:4]][address[3:0] * 8 +: 8];
  endfunction

  function automatic int queue_size(longint queued);
    if (queued == 0) return 0;
    if ((queued + 255) / 256 > 254) return 254;
    return int'((queued + 255) / 256);
  endfunction

  function automatic int aci_of_tid(int tid);
    case (tid)
      0, 3: return 0;
      1, 2: return 1;
      4, 5: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [31:0] record_word(int record, int word);
    return records[record * RECORD_WORDS + word];
  endfunction

  // DESCRIPTORS AND EPOCHS
  // An epoch runs from reset or RESTART to the next RESTART, and ring indexes count
  // from 0 in each.
  int desc_count [4];
  int desc_by_seq [4][4096];
  int epoch_desc [4][MAX_INDEX];
  int epoch_len [4];
  int index_of_desc [4][MAX_DESC];
  int posted [4];
  byte status_seen [4][MAX_INDEX];
  byte tx_seen [4][MAX_INDEX];
  int epoch = 0;
  bit epoch_lossy [64];
  int restarts_expected = 0;
  int restarts_seen = 0;
  bit restart_first = 1'b0;
  bit restart_pending = 1'b0;
  longint tid_now [8];
  longint tid_before [8];
  int last_index [3][4];
  int last_index_epoch [3][4];
  // Producer index of each ACI taken since the last RESTART. Descriptor reads are checked
  // against it from each RESTART until the next clk_core or clk_fab reset, because reads
  // issued before a reset may still be accepted after it.
  int producer_taken [4] = '{0, 0, 0, 0};
  bit desc_check = 1'b0;

  function automatic logic [63:0] desc_word(int aci, int desc);
    return descs[aci * MAX_DESC + desc];
  endfunction

  // RING INDEX WRAP RUN
  // The wrap run has no case files. Its host keeps one ring of AC_BE filled from
  // absolute index 0 past 65,536, so the ring index of the statuses and the
  // block's 16-bit counts all wrap. Indexes here are absolute.
  localparam int WRAP_MPDUS = 67584;
  localparam int WRAP_WINDOW = 256;        // posted ahead of the first unreported index
  localparam int WRAP_BATCH = 32;
  localparam int WRAP_SLOTS = 1024;
  localparam int WRAP_RING_SIZE = 9;
  localparam logic [31:0] WRAP_RING = 32'h0004_0000;
  localparam logic [31:0] WRAP_PAYLOAD = 32'h0002_0000;
  localparam int WRAP_PAYLOADS = 64;

  bit wrap_mode = 1'b0;
  int wrap_posted = 0;
  int wrap_reported = 0;
  int wrap_producer = 0;
  bit wrap_sent [WRAP_SLOTS];
  bit wrap_status [WRAP_SLOTS];
  int wrap_link_last [3] = '{-1, -1, -1};

  // Length 2 at offset 15 spans two staging rows, so the row counts wrap at
  // index 32,768 and the ring index at 65,536.
  function automatic logic [63:0] wrap_desc(int index);
    logic [31:0] address = WRAP_PAYLOAD + 32'((index % WRAP_PAYLOADS) * 32 + 15);
    logic [3:0] tid = (index % 7 == 3) ? 4'd3 : 4'd0;
    return {2'b00, 12'(index % 4096), tid, address, 14'd2};
  endfunction

  // absolute index of a 16-bit (or 12-bit sequence) value at or after the first unreported
  function automatic int wrap_absolute(int value, int modulus);
    return wrap_reported + ((value - wrap_reported) % modulus + modulus) % modulus;
  endfunction

  // HOST UPDATE QUEUE
  logic [63:0] upd_queue [1024];
  int upd_head = 0;
  int upd_tail = 0;

  function automatic void upd_push(logic [63:0] word);
    if (upd_tail - upd_head >= 1024) fail("host update queue overflow");
    upd_queue[upd_tail % 1024] = word;
    upd_tail++;
  endfunction

  function automatic void ring_entry(int aci, int index, logic [63:0] word);
    logic [31:0] address;
    address = params[aci] + 32'(8 * (index % (1 << params[4 + aci])));
    if (address[3]) mem[address[19:4]][127:64] = word;
    else mem[address[19:4]][63:0] = word;
  endfunction

  function automatic void post(int aci, int count);
    for (int k = 0; k < count; k++) begin
      if (posted[aci] >= epoch_len[aci]) begin
        fail($sformatf("case posts past the descriptors of ACI %0d", aci));
        return;
      end
      ring_entry(aci, posted[aci], desc_word(aci, epoch_desc[aci][posted[aci]]));
      posted[aci]++;
    end
    if (count > 0) upd_push({4'd2, 2'b00, 2'(aci), 40'd0, 16'(posted[aci])});
  endfunction

  function automatic void tid_update(int tid, longint queued);
    tid_before[tid] = tid_now[tid];
    tid_now[tid] = queued;
    upd_push({4'd1, 1'b0, 3'(tid), 24'd0, 32'(queued)});
  endfunction

  int fresh_post [4];

  function automatic void start_epoch();
    int fresh [MAX_INDEX];
    int count;
    int repost;
    epoch++;

    // words not yet offered belong to the old epoch
    if (hq_upd_valid && hq_upd_data[63:60] == 4'd2)
      fail("case error: producer update offered across a RESTART");
    upd_tail = upd_head + (hq_upd_valid ? 1 : 0);

    for (int a = 0; a < 4; a++) begin
      count = 0;
      for (int i = 0; i < posted[a]; i++) begin
        if (status_seen[a][i] == 0) begin
          fresh[count] = epoch_desc[a][i];
          count++;
        end
      end
      repost = count;
      for (int i = posted[a]; i < epoch_len[a]; i++) begin
        fresh[count] = epoch_desc[a][i];
        count++;
      end
      for (int d = 0; d < MAX_DESC; d++) index_of_desc[a][d] = -1;
      for (int i = 0; i < MAX_INDEX; i++) begin
        status_seen[a][i] = 0;
        tx_seen[a][i] = 0;
        if (i < count) begin
          epoch_desc[a][i] = fresh[i];
          index_of_desc[a][fresh[i]] = i;
        end
      end
      epoch_len[a] = count;
      posted[a] = 0;
      fresh_post[a] = repost;
    end
    for (int t = 0; t < 8; t++) tid_update(t, tid_now[t]);
    for (int a = 0; a < 4; a++) post(a, fresh_post[a]);
  endfunction

  // PER-LINK LOGS FOR STATUS MATCHING
  int txl_aci [3][LOG_SIZE];
  int txl_index [3][LOG_SIZE];
  int txl_epoch [3][LOG_SIZE];
  int txl_count [3];
  int txl_done [3];
  int sts_aci [3][LOG_SIZE];
  int sts_index [3][LOG_SIZE];
  int sts_epoch [3][LOG_SIZE];
  int sts_count [3];
  int sts_done [3];
  longint last_status_cycle = 0;  // last status or PPDU end
  longint ppdu_end_cycle [3] = '{0, 0, 0};

  // EXPECTED RESPONSES
  int expect_record [3][QUEUE];
  longint expect_end [3][QUEUE];
  bit expect_optional [3][QUEUE];
  int expect_head [3];
  int expect_tail [3];

  // RESPONSE IN PROGRESS
  bit resp_active [3];
  bit resp_optional [3];
  bit resp_may_abort [3];
  int resp_record [3];
  longint resp_end [3];
  int txvec_count [3];
  longint txvec_offered [3];
  bit txvec_seen_valid [3];
  logic [31:0] txvec_words [3][4];
  bit psdu_active [3];
  bit tx_valid_seen [3];
  int psdu_words [3];
  int psdu_ready_cycles [3];
  int psdu_bytes [3];
  logic [7:0] txbuf [3][BUF_BYTES];
  int tx_words_total [3];

  // FIGURES
  real min_rate = 2.0;
  longint max_txvector = 0;
  int ppdus = 0;

  // PSDU CHECKER
  function automatic logic [31:0] crc32_of(int link, int start, int length);
    logic [31:0] c = 32'hFFFF_FFFF;
    for (int i = start; i < start + length; i++) begin
      c = c ^ {24'd0, txbuf[link][i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    return ~c;
  endfunction

  function automatic logic [47:0] buf_mac(int link, int at);
    logic [47:0] value;
    for (int i = 0; i < 6; i++) value[i * 8 +: 8] = txbuf[link][at + i];
    return value;
  endfunction

  function automatic bit qsize_ok(int tid, int field);
    return field == queue_size(tid_now[tid]) || field == queue_size(tid_before[tid]);
  endfunction

  // Checks one MPDU at byte offset at of length bytes. Returns 0 for a QoS Null,
  // 1 for a data MPDU with its ACI, TID and ring index.
  function automatic int check_mpdu(int link, int record, int at, int length,
                                    output int aci, output int tid, output int index);
    logic [31:0] fcs;
    logic [7:0] fc0;
    logic [7:0] fc1;
    int seq_number;
    int desc;
    logic [63:0] word;
    logic [31:0] address;
    logic [63:0] got;
    logic [63:0] want;
    string where;
    where = $sformatf("link %0d record %0d MPDU at byte %0d", link, record, at);
    aci = -1;
    tid = -1;
    index = -1;
    if (length < 30) begin
      fail($sformatf("%s: length %0d under 30", where, length));
      return -1;
    end
    fcs = {txbuf[link][at + length - 1], txbuf[link][at + length - 2],
           txbuf[link][at + length - 3], txbuf[link][at + length - 4]};
    if (crc32_of(link, at, length - 4) != fcs) begin
      fail($sformatf("%s: bad FCS", where));
      return -1;
    end
    fc0 = txbuf[link][at];
    fc1 = txbuf[link][at + 1];
    if ({txbuf[link][at + 3], txbuf[link][at + 2]} != record_word(record, 6)[15:0])
      fail($sformatf("%s: Duration %0d, expected %0d", where,
                     {txbuf[link][at + 3], txbuf[link][at + 2]}, record_word(record, 6)));
    if (buf_mac(link, at + 4) != {record_word(record, 8)[15:0], record_word(record, 7)})
      fail($sformatf("%s: Address 1 is not the trigger TA", where));
    if (buf_mac(link, at + 10) != {record_word(record, 15)[15:0], record_word(record, 14)})
      fail($sformatf("%s: Address 2 is not our MAC address", where));
    if (buf_mac(link, at + 16) != {record_word(record, 17)[15:0], record_word(record, 16)})
      fail($sformatf("%s: Address 3 is not the BSSID", where));
    tid = int'(txbuf[link][at + 24][3:0]);
    if (txbuf[link][at + 24][7:4] != 4'h1 || tid > 7)
      fail($sformatf("%s: QoS Control low octet %02h", where, txbuf[link][at + 24]));
    if (tid > 7) return -1;
    if (!qsize_ok(tid, int'(txbuf[link][at + 25])))
      fail($sformatf("%s: Queue Size %0d for TID %0d, queued %0d", where,
                     txbuf[link][at + 25], tid, tid_now[tid]));
    seq_number = int'({txbuf[link][at + 23], txbuf[link][at + 22]});
    if (fc0 == 8'hC8) begin
      if (fc1 != 8'h01 || length != 30 || seq_number != 0)
        fail($sformatf("%s: malformed QoS Null", where));
      return 0;
    end
    if (fc0 != 8'h88 || (fc1 & 8'hF7) != 8'h01) begin
      fail($sformatf("%s: Frame Control %02h %02h", where, fc0, fc1));
      return -1;
    end
    if (seq_number[3:0] != 0) fail($sformatf("%s: fragment number set", where));
    seq_number = seq_number >> 4;
    aci = aci_of_tid(tid);
    if (wrap_mode) begin
      index = wrap_absolute(seq_number, 4096);
      if (aci != 0 || index >= wrap_posted) begin
        fail($sformatf("%s: ACI %0d sequence %0d is not posted", where, aci, seq_number));
        return -1;
      end
      word = wrap_desc(index);
    end else begin
      desc = desc_by_seq[aci][seq_number];
      if (desc < 0) begin
        fail($sformatf("%s: no descriptor of ACI %0d has sequence %0d", where, aci, seq_number));
        return -1;
      end
      word = desc_word(aci, desc);
      index = index_of_desc[aci][desc];
      if (index < 0 || index >= posted[aci]) begin
        fail($sformatf("%s: ACI %0d sequence %0d is not posted", where, aci, seq_number));
        return -1;
      end
    end
    if (int'(word[49:46]) != tid || int'(word[13:0]) != length - 30 || word[62] != fc1[3])
      fail($sformatf("%s: TID, length or retry differ from descriptor %0d", where, index));
    address = word[45:14];
    for (int i = 0; i < length - 30; i++) begin
      if (txbuf[link][at + 26 + i] != mem_byte(address + 32'(i))) begin
        got = '0;
        want = '0;
        for (int k = 0; k < 8; k++) begin
          got[k * 8 +: 8] = txbuf[link][at + 26 + i + k];
          want[k * 8 +: 8] = mem_byte(address + 32'(i + k));
        end
        fail($sformatf("%s: payload byte %0d (address %08h) of ACI %0d index %0d, bytes %016h, expected %016h",
                       where, i, address + 32'(i), aci, index, got, want));
        break;
      end
    end
    return 1;
  endfunction

  function automatic void mpdu_sent(int link, int aci, int index);
    if (wrap_mode) begin
      if (wrap_sent[index % WRAP_SLOTS]) fail($sformatf("index %0d sent twice (link %0d)", index, link));
      if (index <= wrap_link_last[link])
        fail($sformatf("link %0d sent index %0d after index %0d", link, index, wrap_link_last[link]));
      wrap_sent[index % WRAP_SLOTS] = 1'b1;
      wrap_link_last[link] = index;
      if (txl_count[link] - txl_done[link] >= LOG_SIZE) fail("MPDU log overflow");
      txl_aci[link][txl_count[link] % LOG_SIZE] = aci;
      txl_index[link][txl_count[link] % LOG_SIZE] = index;
      txl_epoch[link][txl_count[link] % LOG_SIZE] = epoch;
      txl_count[link]++;
      return;
    end
    if (tx_seen[aci][index] != 0)
      fail($sformatf("ACI %0d index %0d sent twice (link %0d)", aci, index, link));
    if (status_seen[aci][index] == 2)
      fail($sformatf("ACI %0d index %0d sent after an aborted status", aci, index));
    tx_seen[aci][index] = 1;
    if (last_index_epoch[link][aci] == epoch && index <= last_index[link][aci])
      fail($sformatf("link %0d sent ACI %0d index %0d after index %0d", link, aci, index,
                     last_index[link][aci]));
    last_index[link][aci] = index;
    last_index_epoch[link][aci] = epoch;
    if (txl_count[link] - txl_done[link] >= LOG_SIZE) fail("MPDU log overflow");
    txl_aci[link][txl_count[link] % LOG_SIZE] = aci;
    txl_index[link][txl_count[link] % LOG_SIZE] = index;
    txl_epoch[link][txl_count[link] % LOG_SIZE] = epoch;
    txl_count[link]++;
  endfunction

  // Parses the PSDU received on link as its words arrive, so that each MPDU counts as
  // sent in the cycle in which its last word is taken. At the end of the PSDU (at_end) the
  // whole-PSDU rules are checked. A truncated PSDU (abort or PHY reset) is checked up to
  // its last whole MPDU.
  int pa_at [3];
  bit pa_stop [3];
  int pa_data [3];
  int pa_null [3];
  int pa_aci [3];
  int pa_tid_mask [3];
  int pa_tid_count [3];
  int pa_eof_start [3];
  bit pa_after_null [3];
  int pa_null_tid [3];
  int live_mpdus [3];  // data and QoS Null delimiters seen in this PSDU
  int live_end [3];    // byte just past the last of them

  function automatic void parse_start(int link);
    pa_at[link] = 0;
    pa_stop[link] = 1'b0;
    pa_data[link] = 0;
    pa_null[link] = 0;
    pa_aci[link] = -1;
    pa_tid_mask[link] = 0;
    pa_tid_count[link] = 0;
    pa_eof_start[link] = -1;
    pa_after_null[link] = 1'b0;
    pa_null_tid[link] = -1;
    live_mpdus[link] = 0;
    live_end[link] = 0;
    psdu_bytes[link] = 0;
    psdu_words[link] = 0;
  endfunction

  function automatic void parse_psdu(int link, bit at_end, bit truncated);
    int record = resp_record[link];
    int total = psdu_bytes[link];
    int expected = int'(record_word(record, 5));
    int flags = int'(record_word(record, 0));
    int tid_limit = int'(record_word(record, 9)[2:0]);
    logic [15:0] d;
    int at;
    int length;
    int kind;
    int aci;
    int tid;
    int index;
    string where = $sformatf("link %0d record %0d", link, record);

    if (at_end && !truncated && total != expected)
      fail($sformatf("%s: PSDU of %0d bytes, expected %0d", where, total, expected));
    while (!pa_stop[link] && pa_at[link] + 4 <= total) begin
      at = pa_at[link];
      d = {txbuf[link][at + 1], txbuf[link][at]};
      if (txbuf[link][at + 3] != 8'h4E || txbuf[link][at + 2] != crc8(d) || d[1]) begin
        fail($sformatf("%s: bad delimiter %02h%02h%02h%02h at byte %0d", where,
                       txbuf[link][at + 3], txbuf[link][at + 2], txbuf[link][at + 1],
                       txbuf[link][at], at));
        pa_stop[link] = 1'b1;
        return;
      end
      length = int'({d[3:2], d[15:4]});
      if (d[0]) begin
        if (length != 0) fail($sformatf("%s: EOF delimiter with length at %0d", where, at));
        if (pa_eof_start[link] < 0) pa_eof_start[link] = at;
        pa_at[link] += 4;
        continue;
      end
      if (pa_eof_start[link] >= 0) begin
        fail($sformatf("%s: delimiter with eof 0 after EOF padding at %0d", where, at));
        pa_stop[link] = 1'b1;
        return;
      end
      if (length == 0) begin
        if (pa_after_null[link]) fail($sformatf("%s: filler after the QoS Null", where));
        pa_at[link] += 4;
        continue;
      end
      if (live_end[link] <= at) begin
        live_mpdus[link]++;
        live_end[link] = at + 4 + length;
      end
      if (at + 4 + ((length + 3) & ~3) > total && !at_end) return;
      if (at + 4 + length > total) begin
        if (!truncated) fail($sformatf("%s: MPDU at %0d runs past the PSDU", where, at));
        pa_stop[link] = 1'b1;
        break;
      end
      if (pa_after_null[link]) fail($sformatf("%s: MPDU after the QoS Null", where));
      kind = check_mpdu(link, record, at + 4, length, aci, tid, index);
      if (kind == 0) begin
        if (pa_data[link] != 0) fail($sformatf("%s: QoS Null after data MPDUs", where));
        pa_null[link]++;
        pa_null_tid[link] = tid;
        pa_after_null[link] = 1'b1;
      end else if (kind == 1) begin
        pa_data[link]++;
        if (pa_aci[link] >= 0 && aci != pa_aci[link])
          fail($sformatf("%s: ACIs %0d and %0d in one PSDU", where, pa_aci[link], aci));
        pa_aci[link] = aci;
        if (!pa_tid_mask[link][tid]) pa_tid_count[link]++;
        pa_tid_mask[link][tid] = 1'b1;
        mpdu_sent(link, aci, index);
        if (trace) $display("  ACI %0d index %0d TID %0d length %0d", aci, index, tid, length - 30);
      end
      for (int i = at + 4 + length; i < at + 4 + ((length + 3) & ~3); i++) begin
        if (i < total && txbuf[link][i] != 0) fail($sformatf("%s: non-zero pad", where));
      end
      pa_at[link] += 4 + ((length + 3) & ~3);
    end
    if (!at_end || truncated) return;
    at = pa_at[link];
    for (int i = at; i < total; i++) begin
      if (txbuf[link][i] != 0) fail($sformatf("%s: non-zero final octet", where));
    end
    if (pa_eof_start[link] < 0) pa_eof_start[link] = at;
    if (pa_tid_count[link] > tid_limit)
      fail($sformatf("%s: %0d TIDs against a limit of %0d", where, pa_tid_count[link], tid_limit));
    if (pa_aci[link] >= 0 && !record_word(record, 10)[pa_aci[link]])
      fail($sformatf("%s: ACI %0d below the preferred AC", where, pa_aci[link]));
    if (pa_data[link] == 0 && pa_null[link] == 0 && total - pa_eof_start[link] >= 36)
      fail($sformatf("%s: no MPDU and no QoS Null in %0d bytes", where, total));
    if ((flags & F_EXACT_AC) != 0 && pa_aci[link] != int'(flags[5:4]))
      fail($sformatf("%s: ACI %0d, expected %0d", where, pa_aci[link], flags[5:4]));
    if ((flags & F_COUNT) != 0 && pa_data[link] != int'(record_word(record, 13)))
      fail($sformatf("%s: %0d MPDUs, expected %0d", where, pa_data[link],
                     record_word(record, 13)));
    if ((flags & F_NULL) != 0 && pa_null[link] != 1)
      fail($sformatf("%s: QoS Null expected", where));
    if ((flags & F_EOF_ONLY) != 0 && (pa_null[link] != 0 || pa_data[link] != 0))
      fail($sformatf("%s: EOF padding alone expected", where));
    if (pa_null[link] != 0 && record_word(record, 11) != 32'hF &&
        pa_null_tid[link] != int'(record_word(record, 11)))
      fail($sformatf("%s: QoS Null TID %0d, expected %0d", where, pa_null_tid[link],
                     record_word(record, 11)));
    if ((flags & F_PACKED) != 0 && pa_data[link] != 0 &&
        total - pa_eof_start[link] >= int'(record_word(record, 12)))
      fail($sformatf("%s: EOF padding of %0d bytes while MPDUs of %0d remain", where,
                     total - pa_eof_start[link], record_word(record, 12)));
  endfunction

  // STATUS CHECKS
  function automatic void take_status(logic [63:0] word);
    int kind = int'(word[63:60]);
    int link = int'(word[59:58]);
    int aci = int'(word[57:56]);
    int index = int'(word[24:9]);
    logic [63:0] desc;
    last_status_cycle = core_cycle;
    if (trace) $display("%0t status %016h: kind %0d link %0d ACI %0d index %0d", $realtime, word,
                        kind, link, aci, index);
    if (kind == 3) begin
      if (word[59:0] != 0) fail($sformatf("RESTART status %016h with other fields", word));
      restarts_seen++;
      if (restarts_seen > restarts_expected) fail("RESTART status without a reset");
      for (int a = 0; a < 4; a++) producer_taken[a] = 0;
      desc_check = 1'b1;
      restart_first = 1'b0;
      restart_pending = 1'b1;
      return;
    end
    if (restart_first) fail($sformatf("status %016h ahead of RESTART", word));
    if ((kind != 1 && kind != 2) || link > 2 || word[8:0] != 0) begin
      fail($sformatf("malformed status %016h", word));
      return;
    end
    if (wrap_mode) begin
      wrap_take_status(word);
      return;
    end
    if (index >= posted[aci]) begin
      fail($sformatf("status %016h for an index not posted", word));
      return;
    end
    desc = desc_word(aci, epoch_desc[aci][index]);
    if (word[55:52] != {1'b0, desc[49:46]} || word[51:40] != desc[61:50] ||
        word[39:26] != desc[13:0] || word[25] != desc[62])
      fail($sformatf("status %016h differs from descriptor %016h", word, desc));
    if (status_seen[aci][index] != 0)
      fail($sformatf("second status for ACI %0d index %0d", aci, index));
    status_seen[aci][index] = byte'(kind);
    if (kind == 2 && tx_seen[aci][index] != 0)
      fail($sformatf("aborted status for ACI %0d index %0d that was sent", aci, index));
    if (kind == 1) begin
      sts_aci[link][sts_count[link] % LOG_SIZE] = aci;
      sts_index[link][sts_count[link] % LOG_SIZE] = index;
      sts_epoch[link][sts_count[link] % LOG_SIZE] = epoch;
      sts_count[link]++;
    end
  endfunction

  // Nothing is aborted in the wrap run, so each status is matched at once with the
  // oldest unmatched MPDU of its link.
  function automatic void wrap_take_status(logic [63:0] word);
    int link = int'(word[59:58]);
    int index = wrap_absolute(int'(word[24:9]), 65536);
    logic [63:0] desc = wrap_desc(index);
    if (word[63:60] != 4'd1 || word[57:56] != 2'd0 || index >= wrap_posted) begin
      fail($sformatf("status %016h: not a sent status of a posted AC_BE index", word));
      return;
    end
    if (word[55:52] != {1'b0, desc[49:46]} || word[51:40] != desc[61:50] ||
        word[39:26] != desc[13:0] || word[25] != desc[62])
      fail($sformatf("status %016h differs from descriptor %016h of index %0d", word, desc, index));
    if (wrap_status[index % WRAP_SLOTS]) fail($sformatf("second status for index %0d", index));
    wrap_status[index % WRAP_SLOTS] = 1'b1;
    if (txl_done[link] >= txl_count[link] || txl_index[link][txl_done[link] % LOG_SIZE] != index)
      fail($sformatf("link %0d: status for index %0d, transmitted next %0d", link, index,
                     txl_done[link] < txl_count[link] ? txl_index[link][txl_done[link] % LOG_SIZE] : -1));
    else
      txl_done[link]++;
    while (wrap_reported < wrap_posted && wrap_status[wrap_reported % WRAP_SLOTS]) wrap_reported++;
  endfunction

  // Matches each link's sent statuses with its transmitted MPDUs, in order, and checks
  // that the reported indexes of each ACI leave no hole.
  function automatic void reconcile();
    int t;
    int s;
    int top;
    for (int l = 0; l < 3; l++) begin
      while (txl_done[l] < txl_count[l] || sts_done[l] < sts_count[l]) begin
        t = txl_done[l] % LOG_SIZE;
        s = sts_done[l] % LOG_SIZE;
        if (txl_done[l] < txl_count[l] && sts_done[l] < sts_count[l] &&
            txl_aci[l][t] == sts_aci[l][s] && txl_index[l][t] == sts_index[l][s] &&
            txl_epoch[l][t] == sts_epoch[l][s]) begin
          txl_done[l]++;
          sts_done[l]++;
        end else if (txl_done[l] < txl_count[l] && txl_epoch[l][t] != epoch &&
                     epoch_lossy[txl_epoch[l][t] % 64]) begin
          txl_done[l]++;
        end else if (txl_done[l] < txl_count[l]) begin
          fail($sformatf("link %0d sent ACI %0d index %0d without a matching sent status",
                         l, txl_aci[l][t], txl_index[l][t]));
          txl_done[l]++;
        end else begin
          fail($sformatf("link %0d: sent status for ACI %0d index %0d never transmitted",
                         l, sts_aci[l][s], sts_index[l][s]));
          sts_done[l]++;
        end
      end
    end
    for (int a = 0; a < 4; a++) begin
      top = -1;
      for (int i = 0; i < posted[a]; i++) if (status_seen[a][i] != 0) top = i;
      for (int i = 0; i < top; i++) begin
        if (status_seen[a][i] == 0) begin
          fail($sformatf("ACI %0d index %0d skipped while index %0d was reported", a, i, top));
          break;
        end
      end
    end
  endfunction

  // PHY MODEL
  int rxq_start [3][QUEUE];
  int rxq_count [3][QUEUE];
  int rxq_record [3][QUEUE];
  int rxq_head [3];
  int rxq_tail [3];
  bit rx_busy [3];
  int rx_position [3];
  int rx_end [3];
  int rx_record [3];
  bit rx_taken [3];

  function automatic void drop_optional(int link);
    int keep [QUEUE];
    longint keep_end [QUEUE];
    int count = 0;
    for (int i = expect_head[link]; i < expect_tail[link]; i++) begin
      if (!expect_optional[link][i % QUEUE]) begin
        keep[count] = expect_record[link][i % QUEUE];
        keep_end[count] = expect_end[link][i % QUEUE];
        count++;
      end
    end
    expect_head[link] = 0;
    expect_tail[link] = count;
    for (int i = 0; i < count; i++) begin
      expect_record[link][i] = keep[i];
      expect_end[link][i] = keep_end[i];
      expect_optional[link][i] = 1'b0;
    end
  endfunction

  function automatic void rx_push(int link, int start, int count, int record);
    drop_optional(link);
    rxq_start[link][rxq_tail[link] % QUEUE] = start;
    rxq_count[link][rxq_tail[link] % QUEUE] = count;
    rxq_record[link][rxq_tail[link] % QUEUE] = record;
    rxq_tail[link]++;
  endfunction

  function automatic void end_of_trigger(int link);
    int record = rx_record[link];
    if (record < 0 || (record_word(record, 0) & F_RESPOND) == 0) return;
    expect_record[link][expect_tail[link] % QUEUE] = record;
    expect_end[link][expect_tail[link] % QUEUE] = core_cycle;
    expect_optional[link][expect_tail[link] % QUEUE] = 1'b0;
    expect_tail[link]++;
  endfunction

  function automatic void ppdu_done(int link, bit truncated);
    real rate;
    string head = "";
    if (trace) begin
      for (int i = 0; i < psdu_bytes[link] && i < 96; i++)
        head = {head, $sformatf("%02h", txbuf[link][i])};
      $display("%0t link %0d record %0d: PSDU of %0d bytes%s %s", $realtime, link,
               resp_record[link], psdu_bytes[link], truncated ? ", truncated" : "", head);
    end
    parse_psdu(link, 1'b1, truncated);
    if (!truncated && psdu_ready_cycles[link] > 0) begin
      rate = real'(psdu_words[link]) / real'(psdu_ready_cycles[link]);
      if (rate < min_rate) min_rate = rate;
      ppdus++;
    end
    resp_active[link] = 1'b0;
    psdu_active[link] = 1'b0;
    tx_valid_seen[link] = 1'b0;
    txvec_seen_valid[link] = 1'b0;
    last_status_cycle = core_cycle;
    ppdu_end_cycle[link] = core_cycle;
  endfunction

  function automatic void phy_reset_models();
    for (int l = 0; l < 3; l++) begin
      rx_busy[l] = 1'b0;
      rxq_head[l] = rxq_tail[l];
      if (resp_active[l]) begin
        if (txvec_count[l] == 4) ppdu_done(l, 1'b1);
        resp_active[l] = 1'b0;
        psdu_active[l] = 1'b0;
      end
      tx_valid_seen[l] = 1'b0;
      txvec_seen_valid[l] = 1'b0;
      for (int i = expect_head[l]; i < expect_tail[l]; i++) expect_optional[l][i % QUEUE] = 1'b1;
    end
  endfunction

  function automatic void mark_abandon();
    for (int l = 0; l < 3; l++) begin
      if (resp_active[l]) resp_may_abort[l] = 1'b1;
      for (int i = expect_head[l]; i < expect_tail[l]; i++) expect_optional[l][i % QUEUE] = 1'b1;
    end
  endfunction

  always @(posedge clk_phy) begin
    for (int l = 0; l < 3; l++) begin
      rx_taken[l] = 1'b0;
      if (phy_down) continue;

      // RX
      if (rx_valid[l] && rx_ready[l]) begin
        rx_taken[l] = 1'b1;
        if (rx_last[l]) end_of_trigger(l);
      end

      if (phy_grace > 0) continue;

      // TXVECTOR
      if (txvec_valid[l] && !txvec_seen_valid[l] && (txvec_count[l] == 0 || txvec_count[l] == 4)) begin
        txvec_seen_valid[l] = 1'b1;
        txvec_offered[l] = core_cycle;
      end
      if (txvec_valid[l] && txvec_ready[l]) begin
        if (!resp_active[l] && !txvec_first[l] && txvec_count[l] != 4)
          fail($sformatf("link %0d: TXVECTOR word without _first outside a response", l));
        if (txvec_count[l] == 0 || txvec_count[l] == 4 || (!resp_active[l] && txvec_first[l])) begin
          if (resp_active[l]) fail($sformatf("link %0d: TXVECTOR inside a response", l));
          if (expect_head[l] == expect_tail[l]) begin
            fail($sformatf("link %0d: TXVECTOR with no trigger to answer", l));
            resp_record[l] = 0;
            resp_optional[l] = 1'b1;
          end else begin
            resp_record[l] = expect_record[l][expect_head[l] % QUEUE];
            resp_end[l] = expect_end[l][expect_head[l] % QUEUE];
            resp_optional[l] = expect_optional[l][expect_head[l] % QUEUE];
            expect_head[l]++;
          end
          resp_active[l] = 1'b1;
          resp_may_abort[l] = resp_optional[l] || abort_allowed;
          txvec_count[l] = 0;
          parse_start(l);
          if (!txvec_seen_valid[l]) txvec_offered[l] = core_cycle;
          if (txvec_offered[l] - resp_end[l] > 2000)
            fail($sformatf("link %0d: TXVECTOR offered %0d core cycles after end of trigger",
                           l, txvec_offered[l] - resp_end[l]));
          if (core_cycle - resp_end[l] > max_txvector) max_txvector = core_cycle - resp_end[l];
        end
        if (txvec_first[l] != (txvec_count[l] == 0) || txvec_last[l] != (txvec_count[l] == 3))
          fail($sformatf("link %0d: TXVECTOR word %0d framing", l, txvec_count[l]));
        if (!resp_optional[l] && txvec_data[l] != record_word(resp_record[l], 1 + txvec_count[l]))
          fail($sformatf("link %0d record %0d: TXVECTOR word %0d is %08h, expected %08h", l,
                         resp_record[l], txvec_count[l], txvec_data[l],
                         record_word(resp_record[l], 1 + txvec_count[l])));
        txvec_words[l][txvec_count[l] % 4] = txvec_data[l];
        txvec_count[l]++;
      end

      // TX
      if (tx_valid[l]) tx_valid_seen[l] = 1'b1;
      else if (tx_valid_seen[l]) fail($sformatf("link %0d: tx_valid fell inside a PSDU", l));
      if (psdu_active[l] && tx_ready[l]) psdu_ready_cycles[l]++;
      if (tx_valid[l] && tx_ready[l]) begin
        tx_words_total[l]++;
        if (resp_active[l] && resp_may_abort[l] && tx_abort[l] && tx_last[l] && txvec_count[l] != 4) begin
          ppdu_done(l, 1'b1);
        end else if (!resp_active[l] || txvec_count[l] != 4) begin
          fail($sformatf("link %0d: PSDU word before the TXVECTOR", l));
        end else if (tx_abort[l]) begin
          if (!tx_last[l]) fail($sformatf("link %0d: abort without last", l));
          if (!resp_may_abort[l]) fail($sformatf("link %0d record %0d: PPDU abandoned", l,
                                                 resp_record[l]));
          ppdu_done(l, 1'b1);
        end else begin
          if (!psdu_active[l]) begin
            if (!tx_first[l]) fail($sformatf("link %0d: first PSDU word without first", l));
            psdu_active[l] = 1'b1;
            psdu_ready_cycles[l] = 1;
          end else if (tx_first[l]) begin
            fail($sformatf("link %0d: first inside a PSDU", l));
          end
          psdu_words[l]++;
          for (int b = 0; b < 4; b++) begin
            if (psdu_bytes[l] < BUF_BYTES) txbuf[l][psdu_bytes[l]] = tx_data[l][b * 8 +: 8];
            if (!tx_last[l] || tx_bytes[l] == 0 || b < int'(tx_bytes[l])) psdu_bytes[l]++;
          end
          if (psdu_bytes[l] > BUF_BYTES) fail($sformatf("link %0d: PSDU over the buffer", l));
          if (tx_last[l]) begin
            if (int'(record_word(resp_record[l], 5)) != int'(txvec_words[l][2][23:0]))
              fail($sformatf("link %0d: TXVECTOR length differs from the PSDU", l));
            ppdu_done(l, resp_optional[l] && psdu_bytes[l] != int'(txvec_words[l][2][23:0]));
          end else begin
            parse_psdu(l, 1'b0, 1'b0);
          end
        end
      end
    end
  end

  always @(negedge clk_phy) begin
    if (phy_grace > 0) phy_grace--;
    for (int l = 0; l < 3; l++) begin
      if (phy_down) begin
        rx_valid[l] <= 1'b0;
        tx_ready[l] <= 1'b0;
        txvec_ready[l] <= 1'b0;
        continue;
      end
      if (rx_taken[l]) begin
        rx_position[l]++;
        if (rx_position[l] >= rx_end[l]) rx_busy[l] = 1'b0;
      end
      if (!rx_busy[l] && rxq_head[l] != rxq_tail[l]) begin
        rx_busy[l] = 1'b1;
        rx_position[l] = rxq_start[l][rxq_head[l] % QUEUE];
        rx_end[l] = rx_position[l] + rxq_count[l][rxq_head[l] % QUEUE];
        rx_record[l] = rxq_record[l][rxq_head[l] % QUEUE];
        rxq_head[l]++;
      end
      rx_valid[l] <= rx_busy[l];
      rx_first[l] <= rx_words[rx_position[l]][35];
      rx_last[l] <= rx_words[rx_position[l]][34];
      rx_bytes[l] <= rx_words[rx_position[l]][33:32];
      rx_data[l] <= rx_words[rx_position[l]][31:0];
      tx_ready[l] <= phy_grace == 0 && (phy_mode == 0 || ($urandom % 10) < 7);
      case (phy_mode)
        0, 1: txvec_ready[l] <= phy_grace == 0 && !txvec_hold[l];
        2: txvec_ready[l] <= phy_grace == 0 && !txvec_hold[l] && ($urandom % 10) < 6;
        default: txvec_ready[l] <= phy_grace == 0 && !txvec_hold[l] && ($urandom % 16) == 0;
      endcase
    end
  end

  // HOST QUEUE MANAGER
  bit upd_taken = 1'b0;
  // The clk_core side learns of a clk_fab reset through synchronisers, so a word taken in
  // the first few clk_core cycles of that reset still counts as taken before it.
  longint fab_reset_at = -100;

  always @(posedge clk_core) begin
    upd_taken = 1'b0;
    if (!core_down) begin
      if (hq_upd_valid && hq_upd_ready) begin
        upd_taken = 1'b1;
        if (trace) $display("%0t update %016h", $realtime, hq_upd_data);
        if (restarts_seen < restarts_expected - (core_cycle - fab_reset_at < 8 ? 1 : 0) ||
            restart_first)
          fail($sformatf("update %016h taken before the RESTART status", hq_upd_data));
        else if (hq_upd_data[63:60] == 4'd2)
          producer_taken[hq_upd_data[57:56]] = int'(hq_upd_data[15:0]);
        if (wrap_mode && hq_upd_data[63:60] == 4'd2)
          wrap_producer += int'(16'(hq_upd_data[15:0] - 16'(wrap_producer)));
      end
      if (hq_sts_valid && hq_sts_ready) take_status(hq_sts_data);
      if (core_grace > 0) core_grace--;
    end
  end

  always @(negedge clk_core) begin
    if (core_down) begin
      hq_upd_valid <= 1'b0;
      hq_sts_ready <= 1'b0;
    end else begin
      if (upd_taken) upd_head++;
      if (core_first) begin
        core_first = 1'b0;
        upd_push({4'd1, 1'b0, 3'd0, 24'd0, 32'(tid_now[0])});
      end
      if (restart_pending) begin
        restart_pending = 1'b0;
        start_epoch();
      end
      hq_upd_valid <= upd_head != upd_tail;
      hq_upd_data <= upd_queue[upd_head % 1024];
      case (sts_mode)
        0: hq_sts_ready <= core_grace == 0;
        1: hq_sts_ready <= core_grace == 0 && ($urandom % 10) < 6;
        2: hq_sts_ready <= core_grace == 0 && ($urandom % 32) == 0;
        default: hq_sts_ready <= 1'b0;
      endcase
    end
  end

  // AXI MEMORY
  logic [31:0] burst_address [16][AXI_QUEUE];
  int burst_beats [16][AXI_QUEUE];
  longint burst_ready [16][AXI_QUEUE];
  int burst_head [16];
  int burst_tail [16];
  int burst_beat [16];
  int outstanding = 0;
  int r_id = -1;
  bit r_taken = 1'b0;

  function automatic void axi_reset_models();
    for (int i = 0; i < 16; i++) begin
      burst_head[i] = 0;
      burst_tail[i] = 0;
      burst_beat[i] = 0;
    end
    outstanding = 0;
    r_id = -1;
  endfunction

  function automatic bit payload_row(int aci, logic [31:0] row);
    logic [63:0] word;
    logic [31:0] start;
    if (wrap_mode)
      return aci == 0 && row + 32'd16 > WRAP_PAYLOAD && row < WRAP_PAYLOAD + 32'(WRAP_PAYLOADS * 32);
    for (int i = 0; i < posted[aci]; i++) begin
      word = desc_word(aci, epoch_desc[aci][i]);
      start = word[45:14];
      if (row + 32'd16 > start && row < start + 32'(word[13:0])) return 1'b1;
    end
    return 1'b0;
  endfunction

  always @(posedge clk_fab) begin
    logic [31:0] first;
    logic [31:0] last;
    int aci;
    int entry;
    r_taken = 1'b0;
    if (!fab_down) begin
      if (axi_arvalid && axi_arready) begin
        first = axi_araddr;
        last = axi_araddr + 32'({axi_arlen, 4'h0}) + 32'd15;
        aci = int'(axi_arid[1:0]);
        if (axi_araddr[3:0] != 0 || axi_arsize != 3'd4 || axi_arburst != 2'd1 ||
            axi_arlen > 8'd15 || axi_arid[2] || first[31:8] != last[31:8] ||
            last >= 32'(MEM_WORDS * 16))
          fail($sformatf("AXI read %08h len %0d size %0d burst %0d id %0h breaks the rules",
                         axi_araddr, axi_arlen, axi_arsize, axi_arburst, axi_arid));
        if (!axi_arid[3] && (first < params[aci] ||
                             last >= params[aci] + 32'(8 << params[4 + aci])))
          fail($sformatf("descriptor read %08h outside the ring of ACI %0d", first, aci));
        else if (!axi_arid[3] && wrap_mode) begin
          // every entry read lies below the producer index, rounded up to a whole beat
          for (int e = int'((first - params[aci]) >> 3); e <= int'((last - params[aci]) >> 3); e++) begin
            if (((((wrap_producer + 1) & ~1) - 1 - e) % (1 << WRAP_RING_SIZE) + (1 << WRAP_RING_SIZE))
                % (1 << WRAP_RING_SIZE) > WRAP_WINDOW + 1)
              fail($sformatf("descriptor read %08h len %0d: entry %0d is not posted (producer index %0d)",
                             first, axi_arlen, e, wrap_producer));
          end
        end else if (!axi_arid[3] && desc_check) begin
          entry = int'((first - params[aci]) >> 3);
          if (producer_taken[aci] == 0 ||
              (producer_taken[aci] <= (1 << params[4 + aci]) &&
               (entry >= producer_taken[aci] ||
                entry + 2 * (int'(axi_arlen) + 1) > ((producer_taken[aci] + 1) & ~1))))
            fail($sformatf("descriptor read %08h len %0d of ACI %0d beyond producer index %0d",
                           first, axi_arlen, aci, producer_taken[aci]));
        end
        if (axi_arid[3]) begin
          for (int beat = 0; beat <= int'(axi_arlen); beat++) begin
            if (!payload_row(aci, first + 32'(beat * 16)))
              fail($sformatf("payload read %08h len %0d: row %08h is in no posted payload of ACI %0d",
                             first, axi_arlen, first + 32'(beat * 16), aci));
          end
        end
        if (burst_tail[axi_arid] - burst_head[axi_arid] >= AXI_QUEUE) fail("AXI queue overflow");
        burst_address[axi_arid][burst_tail[axi_arid] % AXI_QUEUE] = axi_araddr;
        burst_beats[axi_arid][burst_tail[axi_arid] % AXI_QUEUE] = int'(axi_arlen) + 1;
        burst_ready[axi_arid][burst_tail[axi_arid] % AXI_QUEUE] =
            fab_cycle + longint'(axi_latency_min) +
            longint'($urandom % (axi_latency_max - axi_latency_min + 1));
        burst_tail[axi_arid]++;
        outstanding++;
      end
      if (axi_rvalid && axi_rready) r_taken = 1'b1;
    end
  end

  always @(negedge clk_fab) begin
    int candidates [16];
    int count;
    int slot;
    if (fab_down) begin
      axi_arready <= 1'b0;
      axi_rvalid <= 1'b0;
    end else begin
      if (r_taken) begin
        slot = burst_head[r_id] % AXI_QUEUE;
        burst_beat[r_id]++;
        if (burst_beat[r_id] == burst_beats[r_id][slot]) begin
          burst_beat[r_id] = 0;
          burst_head[r_id]++;
          outstanding--;
        end
        r_id = -1;
      end
      if (r_id < 0 && !axi_hold) begin
        count = 0;
        for (int i = 0; i < 16; i++) begin
          if (burst_head[i] != burst_tail[i] &&
              burst_ready[i][burst_head[i] % AXI_QUEUE] <= fab_cycle) begin
            candidates[count] = i;
            count++;
          end
        end
        if (count > 0) r_id = candidates[$urandom % count];
      end
      if (r_id >= 0) begin
        slot = burst_head[r_id] % AXI_QUEUE;
        axi_rvalid <= 1'b1;
        axi_rid <= 4'(r_id);
        axi_rdata <= mem[(burst_address[r_id][slot] >> 4) + 32'(burst_beat[r_id])];
        axi_rlast <= burst_beat[r_id] == burst_beats[r_id][slot] - 1;
      end else begin
        axi_rvalid <= 1'b0;
        axi_rlast <= 1'b0;
      end
      axi_arready <= fab_first || (fab_grace == 0 && (axi_stall == 0 || ($urandom % 10) >= axi_stall));
      fab_first = 1'b0;
      if (fab_grace > 0) fab_grace--;
    end
  end

  // OUTSTANDING BEATS
  // Beats issued and not yet returned per ARID, against the fabric's limit of 256
  // payload and 8 descriptor beats per ACI. The fabric is reset with rst_fab_n and
  // then owes nothing, so the counts clear with it.
  localparam int PAYLOAD_BEATS_MAX = 256;
  localparam int DESC_BEATS_MAX = 8;

  int beats_owed [16];
  int beats_peak [16];

  initial begin
    for (int i = 0; i < 16; i++) begin
      beats_owed[i] = 0;
      beats_peak[i] = 0;
    end
  end

  always @(posedge clk_fab) begin
    int limit;
    if (fab_down) begin
      for (int i = 0; i < 16; i++) beats_owed[i] = 0;
    end else begin
      if (axi_rvalid && axi_rready) begin
        if (beats_owed[axi_rid] == 0) fail($sformatf("AXI beat of ID %0h returned unasked", axi_rid));
        else beats_owed[axi_rid]--;
      end
      if (axi_arvalid && axi_arready) begin
        limit = axi_arid[3] ? PAYLOAD_BEATS_MAX : DESC_BEATS_MAX;
        if (beats_owed[axi_arid] <= limit && beats_owed[axi_arid] + int'(axi_arlen) + 1 > limit)
          fail($sformatf("%0d %0s beats of ACI %0d outstanding (ARID %0h, limit %0d)",
                         beats_owed[axi_arid] + int'(axi_arlen) + 1,
                         axi_arid[3] ? "payload" : "descriptor", axi_arid[1:0], axi_arid, limit));
        beats_owed[axi_arid] += int'(axi_arlen) + 1;
        if (beats_owed[axi_arid] > beats_peak[axi_arid]) beats_peak[axi_arid] = beats_owed[axi_arid];
      end
    end
  end

  // RING MASTER
  logic [15:0] ring_queue [3 * 256];
  int ring_head = 0;
  int ring_tail = 0;
  logic [47:0] ring_expect [256];
  int ring_expect_head = 0;
  int ring_expect_tail = 0;
  logic [15:0] ring_flits [3];
  int ring_flit_count = 0;
  bit ring_in_taken = 1'b0;

  function automatic void ring_send(logic [15:0] header, logic [31:0] data,
                                    logic [47:0] expected);
    ring_queue[ring_tail % 768] = header;
    ring_queue[(ring_tail + 1) % 768] = data[15:0];
    ring_queue[(ring_tail + 2) % 768] = data[31:16];
    ring_tail += 3;
    ring_expect[ring_expect_tail % 256] = expected;
    ring_expect_tail++;
  endfunction

  function automatic void ring_request(bit write, logic [7:0] address, logic [31:0] data,
                                       logic [31:0] expected);
    logic [15:0] header = {write ? 4'd2 : 4'd1, 4'd5, address};
    ring_send(header, data, {expected, write ? 4'd4 : 4'd3, 4'd5, address});
  endfunction

  always @(posedge clk_ring) begin
    logic [47:0] packet;
    ring_in_taken = 1'b0;
    if (!ring_down) begin
      if (ring_in_valid && ring_in_ready) begin
        ring_in_taken = 1'b1;
        if (trace) $display("%0t ring flit in %04h", $realtime, ring_in_data);
      end
      if (trace && ring_out_valid && ring_out_ready) $display("%0t ring flit out %04h", $realtime, ring_out_data);
      if (ring_out_valid && ring_out_ready) begin
        ring_flits[ring_flit_count] = ring_out_data;
        ring_flit_count++;
        if (ring_flit_count == 3) begin
          ring_flit_count = 0;
          packet = {ring_flits[2], ring_flits[1], ring_flits[0]};
          if (ring_expect_head == ring_expect_tail) begin
            fail($sformatf("ring packet %012h with nothing expected", packet));
          end else begin
            if (packet != ring_expect[ring_expect_head % 256]) begin
              fail($sformatf("ring packet %012h, expected %012h", packet,
                             ring_expect[ring_expect_head % 256]));
            end
            ring_expect_head++;
          end
        end
      end
    end
  end

  // Every header flit is refused once, so that each packet has a held word.
  bit header_stall = 1'b0;
  bit header_stalled = 1'b0;

  always @(negedge clk_ring) begin
    if (ring_down) begin
      header_stalled = 1'b0;
      ring_in_valid <= 1'b0;
      ring_out_ready <= 1'b0;
    end else begin
      if (ring_in_taken) ring_head++;
      if (ring_first) begin
        ring_first = 1'b0;
        ring_request(1'b0, 8'h00, 32'd0, 32'h5442_5231);
      end
      ring_in_valid <= ring_head != ring_tail;
      ring_in_data <= ring_queue[ring_head % 768];
      header_stall = ring_out_valid && ring_flit_count == 0 && !header_stalled;
      header_stalled = header_stall || (header_stalled && ring_flit_count == 0);
      ring_out_ready <= ring_grace == 0 && !header_stall && (phy_mode == 0 || ($urandom % 10) < 8);
      if (ring_grace > 0) ring_grace--;
    end
  end

  // RESET CHECKS
  // Outputs are sampled before the edge. The port is closed from the cycle that starts
  // at the third edge of a reset to the one that starts at the second edge after the
  // release, so the bench sees that from the fourth edge of the reset, or from the first
  // after the release for a reset of three cycles or more, to the third after it.
  int core_reset_cycles = 0;
  int phy_reset_cycles = 0;
  int fab_reset_cycles = 0;
  int ring_reset_cycles = 0;
  int core_released = 9;
  int phy_released = 9;
  int fab_released = 9;
  int ring_released = 9;

  function automatic bit port_closed(logic rst_n, ref int cycles, ref int released);
    bit long_reset = cycles >= 3;
    if (!rst_n) begin
      cycles++;
      released = 0;
      return cycles > 3;
    end
    cycles = 0;
    if (released < 9) released++;
    return (released == 1 && long_reset) || released == 2 || released == 3;
  endfunction

  always @(posedge clk_core) begin
    if (port_closed(rst_core_n, core_reset_cycles, core_released) && (hq_upd_ready || hq_sts_valid))
      fail("hq_ port active in or just after a clk_core reset");
  end

  always @(posedge clk_phy) begin
    if (port_closed(rst_phy_n, phy_reset_cycles, phy_released) &&
        (rx_ready != 0 || tx_valid != 0 || txvec_valid != 0))
      fail("PHY port active in or just after a clk_phy reset");
  end

  always @(posedge clk_fab) begin
    if (port_closed(rst_fab_n, fab_reset_cycles, fab_released) && (axi_arvalid || axi_rready))
      fail("AXI port active in or just after a clk_fab reset");
  end

  always @(posedge clk_ring) begin
    if (port_closed(rst_ring_n, ring_reset_cycles, ring_released) && (ring_in_ready || ring_out_valid))
      fail("ring port active in or just after a clk_ring reset");
  end

  // HELD WORDS
  // Each output port's valid and payload bits are watched as one word, which must stay
  // offered and unchanged from a cycle with valid high and ready low until the transfer.
  // A source may drop a word when its own domain is reset, so a word that met such a
  // reset is exempt until valid has been low out of reset.
  localparam int HELD_PORTS = 9;
  localparam string HELD_NAMES [HELD_PORTS] = '{
    "phy0_tx", "phy1_tx", "phy2_tx", "phy0_txvec", "phy1_txvec", "phy2_txvec",
    "hq_sts", "ring_out", "axi_ar"
  };

  bit held [HELD_PORTS];
  bit held_reset [HELD_PORTS];
  logic [63:0] held_word [HELD_PORTS];
  longint held_cycles [HELD_PORTS];

  // self-test: corrupt the monitor's copy of one port once
  int fault_port = -1;
  bit fault_drop = 1'b0;
  bit fault_done = 1'b0;

  initial begin
    string name;
    for (int p = 0; p < HELD_PORTS; p++) begin
      held[p] = 1'b0;
      held_reset[p] = 1'b1;
      held_word[p] = '0;
      held_cycles[p] = 0;
    end
    if ($value$plusargs("stability_fault=%s", name)) begin
      for (int p = 0; p < HELD_PORTS; p++) if (name == HELD_NAMES[p]) fault_port = p;
      fault_drop = $test$plusargs("stability_drop");
      if (fault_port < 0) fail($sformatf("no port %s for the stability fault", name));
      else if (fault_drop) $display("self-test: the monitor of %s drops its first held word", name);
      else $display("self-test: the monitor of %s sees bit 0 of its first held word inverted", name);
    end
  end

  function automatic void check_held(int port, logic valid, logic ready, logic [63:0] word,
                                     logic rst_n);
    if (port == fault_port && held[port] && !held_reset[port] && rst_n && !fault_done) begin
      fault_done = 1'b1;
      if (fault_drop) valid = 1'b0;
      else word[0] = ~word[0];
    end

    if (held[port] && !held_reset[port] && rst_n) begin
      held_cycles[port]++;
      if (valid !== 1'b1)
        fail($sformatf("%s: valid fell before the word %016h was taken", HELD_NAMES[port],
                       held_word[port]));
      else if (word !== held_word[port])
        fail($sformatf("%s: offered word changed from %016h to %016h before the transfer",
                       HELD_NAMES[port], held_word[port], word));
    end

    held_reset[port] = !rst_n || (held_reset[port] && valid !== 1'b0);
    held[port] = valid === 1'b1 && ready !== 1'b1;
    held_word[port] = word;
  endfunction

  always @(posedge clk_phy) begin
    for (int l = 0; l < 3; l++) begin
      check_held(l, tx_valid[l], tx_ready[l],
                 {27'd0, tx_abort[l], tx_bytes[l], tx_last[l], tx_first[l], tx_data[l]},
                 rst_phy_n);
      check_held(3 + l, txvec_valid[l], txvec_ready[l],
                 {30'd0, txvec_last[l], txvec_first[l], txvec_data[l]}, rst_phy_n);
    end
  end

  always @(posedge clk_core) check_held(6, hq_sts_valid, hq_sts_ready, hq_sts_data, rst_core_n);

  always @(posedge clk_ring)
    check_held(7, ring_out_valid, ring_out_ready, {48'd0, ring_out_data}, rst_ring_n);

  always @(posedge clk_fab)
    check_held(8, axi_arvalid, axi_arready,
               {15'd0, axi_arid, axi_arburst, axi_arsize, axi_arlen, axi_araddr}, rst_fab_n);

  // RESET PULSES
  // A pulse starts between 5% and 45% of its clock's period after a rising edge, so that
  // its length is an exact number of cycles and the release comes before the falling edge
  // at which the bench drives the first access.
  task automatic pulse(int domain, int cycles, int phase, bit first_access);
    real period;
    real offset;
    case (domain)
      0: period = core_period;
      1: period = 3.125;
      2: period = 1.25;
      default: period = 10.0;
    endcase
    offset = period * (0.05 + 0.4 * real'(phase % 1000) / 1000.0);
    case (domain)
      0: @(posedge clk_core);
      1: @(posedge clk_phy);
      2: @(posedge clk_fab);
      default: @(posedge clk_ring);
    endcase
    #(offset);
    if (trace) $display("%0t reset of domain %0d for %0d cycles", $realtime, domain, cycles);
    case (domain)
      0: begin
        rst_core_n = 1'b0;
        core_down = 1'b1;
        desc_check = 1'b0;
        epoch_lossy[epoch % 64] = 1'b1;
        restarts_expected++;
        restart_first = 1'b1;
        upd_head = upd_tail;
        for (int t = 0; t < 8; t++) tid_before[t] = 0;
        mark_abandon();
      end
      1: begin
        rst_phy_n = 1'b0;
        phy_down = 1'b1;
        phy_reset_models();
      end
      2: begin
        rst_fab_n = 1'b0;
        fab_down = 1'b1;
        desc_check = 1'b0;
        fab_reset_at = core_cycle;
        restarts_expected++;
        axi_reset_models();
        mark_abandon();
      end
      default: begin
        rst_ring_n = 1'b0;
        ring_down = 1'b1;
        ring_head = ring_tail;
        ring_expect_head = ring_expect_tail;
        ring_flit_count = 0;
      end
    endcase
    repeat (cycles) begin
      case (domain)
        0: @(posedge clk_core);
        1: @(posedge clk_phy);
        2: @(posedge clk_fab);
        default: @(posedge clk_ring);
      endcase
    end
    #(offset);
    case (domain)
      0: begin
        rst_core_n = 1'b1;
        core_down = 1'b0;
        core_first = first_access;
        core_grace = 8;
      end
      1: begin
        rst_phy_n = 1'b1;
        phy_down = 1'b0;
        phy_grace = 8;
      end
      2: begin
        rst_fab_n = 1'b1;
        fab_down = 1'b0;
        upd_head = upd_tail;
        fab_first = first_access;
        fab_grace = 8;
      end
      default: begin
        rst_ring_n = 1'b1;
        ring_down = 1'b0;
        ring_first = first_access;
        ring_grace = 8;
      end
    endcase
  endtask

  // STEPS
  function automatic bit links_idle();
    for (int l = 0; l < 3; l++) begin
      if (resp_active[l] || rx_busy[l] || rxq_head[l] != rxq_tail[l]) return 1'b0;
      for (int i = expect_head[l]; i < expect_tail[l]; i++)
        if (!expect_optional[l][i % QUEUE]) return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic wait_ns(longint ns);
    #(real'(ns));
  endtask

  task automatic wait_ring(longint timeout_ns);
    longint start = core_cycle;
    while (ring_expect_head != ring_expect_tail) begin
      @(posedge clk_ring);
      if (real'(core_cycle - start) * core_period > real'(timeout_ns)) begin
        fail("ring response timed out");
        return;
      end
    end
  endtask

  task automatic wait_idle(longint timeout_ns);
    realtime start = $realtime;
    forever begin
      @(posedge clk_core);
      if (links_idle() && upd_head == upd_tail && !hq_upd_valid &&
          ring_expect_head == ring_expect_tail && !restart_pending &&
          core_cycle - last_status_cycle > 400) break;
      if ($realtime - start > real'(timeout_ns)) begin
        fail("the block did not go idle");
        for (int l = 0; l < 3; l++)
          $display("  link %0d: response %0d, rx %0d, expected %0d", l, resp_active[l],
                   rx_busy[l], expect_tail[l] - expect_head[l]);
        return;
      end
    end
    reconcile();
  endtask

  task automatic run_steps();
    logic [127:0] step;
    logic [7:0] op;
    logic [23:0] a;
    logic [31:0] b;
    logic [63:0] c;
    realtime start;
    for (int pc = 0; pc < STEP_WORDS; pc++) begin
      step = steps[pc];
      op = step[127:120];
      a = step[119:96];
      b = step[95:64];
      c = step[63:0];
      case (op)
        OP_WAIT: wait_ns(longint'(b));
        OP_REG_WRITE: begin
          ring_request(1'b1, a[7:0], c[31:0], b);
          if (!a[16]) wait_ring(20000);
        end
        OP_REG_READ: begin
          ring_request(1'b0, a[7:0], 32'd0, b);
          wait_ring(20000);
        end
        OP_RING_PASS: ring_send(a[15:0], b, {b, a[15:0]});
        OP_HQ_TID: tid_update(int'(a[2:0]), longint'(c));
        OP_POST: post(int'(a[1:0]), int'(b));
        OP_RX: rx_push(int'(a[1:0]), int'(b), int'(c[31:0]),
                       c[63:32] == 32'hFFFF_FFFF ? -1 : int'(c[63:32]));
        OP_WAIT_IDLE: wait_idle(longint'(b));
        OP_RESET: begin
          if (a[9]) begin
            fork
              pulse(int'(a[1:0]), int'(b), int'(c), a[8]);
            join_none
          end else begin
            pulse(int'(a[1:0]), int'(b), int'(c), a[8]);
          end
        end
        OP_PHY_MODE: phy_mode = int'(a);
        OP_STS_MODE: sts_mode = int'(a);
        OP_AXI_MODE: begin
          axi_latency_min = int'(a);
          axi_latency_max = int'(b);
          axi_stall = int'(c);
        end
        OP_WAIT_AXI_BUSY: begin
          start = $realtime;
          while (outstanding < int'(a) && $realtime - start < real'(b)) @(posedge clk_fab);
          if (outstanding < int'(a)) fail("AXI reads never piled up");
        end
        OP_WAIT_TX: begin
          start = $realtime;
          while (!(psdu_active[a[1:0]] && psdu_words[a[1:0]] >= int'(b)) &&
                 $realtime - start < 40000.0)
            @(posedge clk_phy);
          if (!psdu_active[a[1:0]]) fail($sformatf("link %0d never transmitted", a[1:0]));
        end
        OP_CHECK_DRAINED: begin
          for (int i = int'(b); i < posted[a[1:0]]; i++) begin
            if (status_seen[a[1:0]][i] != 1) begin
              fail($sformatf("ACI %0d index %0d was not sent", a[1:0], i));
              break;
            end
          end
        end
        OP_HQ_RAW: upd_push(c);
        OP_WAIT_RING: wait_ring(longint'(b));
        OP_WAIT_RESTART: begin
          start = $realtime;
          while ((restarts_seen + int'(a) < restarts_expected || restart_pending) &&
                 $realtime - start < real'(b))
            @(posedge clk_core);
          if (restarts_seen + int'(a) < restarts_expected) fail("no RESTART status after the reset");
        end
        OP_WAIT_STATUS_OFFERED: begin
          start = $realtime;
          while (!hq_sts_valid && $realtime - start < real'(b)) @(posedge clk_core);
          if (!hq_sts_valid) fail("no status offered");
        end
        OP_EXPECT_STATUS: begin
          if (int'(status_seen[a[1:0]][int'(b)]) != int'(c))
            fail($sformatf("ACI %0d index %0d has status kind %0d, expected %0d", a[1:0], b,
                           status_seen[a[1:0]][int'(b)], c));
        end
        OP_AXI_HOLD: begin
          axi_hold = a[0];
          for (int l = 0; l < 3; l++) if (axi_hold && resp_active[l]) resp_may_abort[l] = 1'b1;
        end
        // until 4 words of MPDU b of the PSDU on link a remain, then c clk_phy cycles
        OP_WAIT_MPDU_END: begin
          start = $realtime;
          while (!(psdu_active[a[1:0]] && live_mpdus[a[1:0]] >= int'(b) &&
                   psdu_bytes[a[1:0]] + 16 >= live_end[a[1:0]]) && $realtime - start < 40000.0)
            @(posedge clk_phy);
          if (!psdu_active[a[1:0]] || live_mpdus[a[1:0]] < int'(b))
            fail($sformatf("link %0d never reached the end of MPDU %0d", a[1:0], b));
          repeat (int'(c)) @(posedge clk_phy);
        end
        OP_FIGURES: begin
          $display("FIGURE phy_word_rate %0.3f", ppdus > 0 ? min_rate : 0.0);
          $display("FIGURE txvector_cycles %0d", max_txvector);
        end
        OP_END: return;
        default: begin
          fail($sformatf("unknown step %02h", op));
          return;
        end
      endcase
    end
  endtask

  // TRIGGERS BUILT BY THE BENCH
  // The directed runs below make their own Basic Triggers and expected records from
  // the Length and Power rules of the interface note.
  function automatic int rate_bits(int ru_index, int mcs, bit short_symbols);
    int n_sd;
    int bits [14] = '{1, 2, 2, 4, 4, 6, 6, 6, 8, 8, 10, 10, 12, 12};
    int rate_num [14] = '{1, 1, 3, 1, 3, 2, 3, 5, 3, 5, 3, 5, 3, 5};
    int rate_den [14] = '{2, 2, 4, 2, 4, 3, 4, 6, 4, 6, 4, 6, 4, 6};
    if (ru_index <= 36) n_sd = short_symbols ? 6 : 24;
    else if (ru_index <= 52) n_sd = short_symbols ? 12 : 48;
    else if (ru_index <= 60) n_sd = short_symbols ? 24 : 102;
    else if (ru_index <= 64) n_sd = short_symbols ? 60 : 234;
    else if (ru_index <= 66) n_sd = short_symbols ? 120 : 468;
    else if (ru_index == 67) n_sd = short_symbols ? 240 : 980;
    else n_sd = short_symbols ? 492 : 1960;
    return n_sd * bits[mcs] * rate_num[mcs] / rate_den[mcs];
  endfunction

  // Fills record with the answer to a trigger of one User Info, BCC, NSS 1, no PE
  // disambiguity and a_init 4, on a link configured as the model configures it.
  function automatic void plan_record(int record, int link, int ul_length, int gi_ltf,
                                      int ru_index, int mcs, int duration, logic [47:0] ta,
                                      logic [7:0] power, logic [7:0] headroom);
    int t_ltf [3] = '{48, 80, 160};
    int t_sym [3] = '{144, 144, 160};
    int txtime = ((ul_length + 5) / 3) * 40 + 200;
    int n_sym = (txtime - 200 - (200 + t_ltf[gi_ltf])) / t_sym[gi_ltf];
    int n_dbps = rate_bits(ru_index, mcs, 1'b0);
    int psdu_length = ((n_sym - 1) * n_dbps + n_dbps - 16 - 6) / 8;
    logic [47:0] mac = 48'h02A0B0C00010 + 48'(link);
    logic [47:0] bssid = 48'h02D0E0F00020 + 48'(link);
    for (int w = 0; w < RECORD_WORDS; w++) records[record * RECORD_WORDS + w] = '0;
    records[record * RECORD_WORDS + 0] = F_RESPOND;
    records[record * RECORD_WORDS + 1] = 32'((ru_index << 1) | (mcs << 8) | (gi_ltf << 15));
    records[record * RECORD_WORDS + 2] = 32'((n_sym & 16'hFFFF) | (ul_length << 16));
    records[record * RECORD_WORDS + 3] = 32'(psdu_length);
    records[record * RECORD_WORDS + 4] = {16'd0, headroom, power};
    records[record * RECORD_WORDS + 5] = 32'(psdu_length);
    records[record * RECORD_WORDS + 6] = 32'(duration - txtime / 10 - 16 > 0 ? duration - txtime / 10 - 16 : 0);
    records[record * RECORD_WORDS + 7] = ta[31:0];
    records[record * RECORD_WORDS + 8] = {16'd0, ta[47:32]};
    records[record * RECORD_WORDS + 9] = 32'd7;
    records[record * RECORD_WORDS + 10] = 32'hF;
    records[record * RECORD_WORDS + 11] = 32'hF;
    records[record * RECORD_WORDS + 14] = mac[31:0];
    records[record * RECORD_WORDS + 15] = {16'd0, mac[47:32]};
    records[record * RECORD_WORDS + 16] = bssid[31:0];
    records[record * RECORD_WORDS + 17] = {16'd0, bssid[47:32]};
  endfunction

  // Writes a non-HT PSDU holding one Basic Trigger into rx_words at start and returns
  // its word count. The AP Tx Power field is 40 (20 dBm) and the target is full power.
  function automatic int trigger_words(int start, int aid, int ul_length, int gi_ltf,
                                       int ru_index, int mcs, int duration, logic [47:0] ra,
                                       logic [47:0] ta, int preferred = 0);
    logic [7:0] frame [40];
    logic [63:0] common = {27'd0, 1'b0, 2'd0, 6'd40, 1'b0, 1'b0, 3'd0, 1'b0, 2'(gi_ltf), 4'd0,
                           12'(ul_length), 4'd0};
    logic [47:0] user = {2'(preferred), 1'b0, 3'd7, 2'd0, 1'b0, 7'd127, 3'd0, 3'd0, 1'b0, 4'(mcs), 1'b0,
                         8'(ru_index << 1), 12'(aid)};
    logic [31:0] c = 32'hFFFF_FFFF;
    int length = 34;
    frame[0] = 8'h24;
    frame[1] = 8'h00;
    frame[2] = 8'(duration);
    frame[3] = 8'(duration >> 8);
    for (int i = 0; i < 6; i++) begin
      frame[4 + i] = ra[i * 8 +: 8];
      frame[10 + i] = ta[i * 8 +: 8];
      frame[24 + i] = user[i * 8 +: 8];
    end
    for (int i = 0; i < 8; i++) frame[16 + i] = common[i * 8 +: 8];

    // FCS
    for (int i = 0; i < length - 4; i++) begin
      c = c ^ {24'd0, frame[i]};
      for (int b = 0; b < 8; b++) c = c[0] ? (c >> 1) ^ 32'hEDB8_8320 : c >> 1;
    end
    c = ~c;
    for (int i = 0; i < 4; i++) frame[length - 4 + i] = c[i * 8 +: 8];

    // RXVECTOR (non-HT, -60 dBm), then the words
    rx_words[start] = {1'b1, 1'b0, 2'd0, 16'd0, 8'hC4, 8'd0};
    for (int w = 0; w < (length + 3) / 4; w++) begin
      logic [31:0] data = '0;
      for (int b = 0; b < 4; b++) if (w * 4 + b < length) data[b * 8 +: 8] = frame[w * 4 + b];
      if (w == (length + 3) / 4 - 1) rx_words[start + 1 + w] = {1'b0, 1'b1, 2'(length % 4), data};
      else rx_words[start + 1 + w] = {4'd0, data};
    end
    return 1 + (length + 3) / 4;
  endfunction

  function automatic void register_write(logic [7:0] address, logic [31:0] value);
    ring_request(1'b1, address, value, value);
  endfunction

  function automatic bit link_free(int link);
    return !resp_active[link] && !rx_busy[link] && rxq_head[link] == rxq_tail[link] &&
           expect_head[link] == expect_tail[link] && core_cycle - ppdu_end_cycle[link] > 300;
  endfunction

  // DIRECTED: TXVECTOR HELD BY THE PHY
  // Each link answers the last trigger it answered in the case while its PHY holds
  // _txvec_ready low. Three more triggers arrive back to back during the hold and
  // must be ignored. A LINK_POWER write answered during the hold must leave the
  // held TXVECTOR as planned and set the power of the next response.
  function automatic bit last_answered(int link, output int record, output int start,
                                       output int count);
    logic [127:0] step;
    bit found = 1'b0;
    for (int pc = 0; pc < STEP_WORDS && steps[pc][127:120] != OP_END; pc++) begin
      step = steps[pc];
      if (step[127:120] == OP_RX && int'(step[97:96]) == link && step[63:32] != 32'hFFFF_FFFF &&
          (record_word(int'(step[63:32]), 0) & F_RESPOND) != 0) begin
        record = int'(step[63:32]);
        start = int'(step[95:64]);
        count = int'(step[31:0]);
        found = 1'b1;
      end
    end
    return found;
  endfunction

  // a copy without the outcome that depended on the case's queue state
  function automatic void copy_record(int from, int to, int flags);
    for (int w = 0; w < RECORD_WORDS; w++)
      records[to * RECORD_WORDS + w] = records[from * RECORD_WORDS + w];
    records[to * RECORD_WORDS] = flags;
    records[to * RECORD_WORDS + 11] = 32'hF;
  endfunction

  // self-test: +hold_fault=power expects the old power after the write, and
  // +hold_fault=ignored expects an answer to the ignored triggers
  task automatic txvector_hold_case();
    int record [3];
    int start [3];
    int count [3];
    logic [7:0] power [3];
    realtime begun;
    string fault = "";
    if ($value$plusargs("hold_fault=%s", fault))
      $display("self-test: the held TXVECTOR case expects the wrong %s", fault);
    wait_idle(40000);
    for (int l = 0; l < 3; l++) begin
      if (!last_answered(l, record[l], start[l], count[l])) begin
        fail($sformatf("case has no answered trigger on link %0d", l));
        return;
      end
    end

    // a trigger on every link, TXVECTOR held
    for (int l = 0; l < 3; l++) begin
      txvec_hold[l] = 1'b1;
      copy_record(record[l], OWN_RECORD + l, F_RESPOND);
      rx_push(l, start[l], count[l], OWN_RECORD + l);
    end
    begun = $realtime;
    while (!(txvec_seen_valid[0] && txvec_seen_valid[1] && txvec_seen_valid[2]) &&
           $realtime - begun < 10000.0)
      @(posedge clk_phy);
    for (int l = 0; l < 3; l++)
      if (!txvec_seen_valid[l]) fail($sformatf("link %0d offered no TXVECTOR", l));

    // three triggers back to back on every link, all ignored
    for (int l = 0; l < 3; l++) begin
      copy_record(record[l], OWN_RECORD + 3 + l, fault == "ignored" ? F_RESPOND : 0);
      repeat (3) rx_push(l, start[l], count[l], OWN_RECORD + 3 + l);
    end
    begun = $realtime;
    while ((rx_busy[0] || rx_busy[1] || rx_busy[2] || rxq_head[0] != rxq_tail[0] ||
            rxq_head[1] != rxq_tail[1] || rxq_head[2] != rxq_tail[2]) && $realtime - begun < 10000.0)
      @(posedge clk_phy);

    // LINK_POWER with maximum and minimum equal, so the next power is that value
    for (int l = 0; l < 3; l++) begin
      power[l] = (record_word(record[l], 4)[7:0] == 8'd7) ? 8'd9 : 8'd7;
      register_write(8'(8'h15 + 8 * l), {16'd0, power[l], power[l]});
    end
    wait_ring(20000);
    wait_ns(2000);
    for (int l = 0; l < 3; l++) begin
      if (!txvec_valid[l] || !txvec_first[l]) fail($sformatf("link %0d: TXVECTOR not held", l));
      txvec_hold[l] = 1'b0;
    end
    wait_idle(40000);

    // the next response takes the new power
    for (int l = 0; l < 3; l++) begin
      copy_record(record[l], OWN_RECORD + 6 + l, F_RESPOND);
      if (fault != "power") records[(OWN_RECORD + 6 + l) * RECORD_WORDS + 4] = {16'd0, 8'd0, power[l]};
      rx_push(l, start[l], count[l], OWN_RECORD + 6 + l);
    end
    wait_idle(40000);
  endtask

  // Links as the model configures them, the AC_BE ring of the wrap run and small
  // rings for the other ACs, unless the caller gives one ring of its own.
  task automatic configure_links(int aci = 0, logic [31:0] base = WRAP_RING,
                                 int size = WRAP_RING_SIZE);
    params[0] = WRAP_RING;
    params[4] = WRAP_RING_SIZE;
    for (int a = 1; a < 4; a++) begin
      params[a] = WRAP_RING + 32'(a * 32'h1000);
      params[4 + a] = 4;
    end
    params[aci] = base;
    params[4 + aci] = size;
    while (restarts_seen < 1 || restart_pending) @(posedge clk_core);
    write_registers();
    wait_ring(200000);
  endtask

  function automatic void write_registers();
    for (int l = 0; l < 3; l++) begin
      logic [47:0] mac = 48'h02A0B0C00010 + 48'(l);
      logic [47:0] bssid = 48'h02D0E0F00020 + 48'(l);
      register_write(8'(8'h10 + 8 * l), 32'(12'h101 + 17 * l));
      register_write(8'(8'h11 + 8 * l), mac[31:0]);
      register_write(8'(8'h12 + 8 * l), {16'd0, mac[47:32]});
      register_write(8'(8'h13 + 8 * l), bssid[31:0]);
      register_write(8'(8'h14 + 8 * l), {16'd0, bssid[47:32]});
      register_write(8'(8'h15 + 8 * l), 32'h0000_F614);
      register_write(8'(8'h16 + 8 * l), 32'd0);
    end
    for (int a = 0; a < 4; a++) begin
      register_write(8'(8'h30 + 2 * a), params[a]);
      register_write(8'(8'h31 + 2 * a), params[4 + a]);
    end
    register_write(8'h01, 32'h7);
  endfunction

  // DIRECTED: TXVECTOR HELD ACROSS A CLK_CORE RESET
  // Every PHY holds the first TXVECTOR word of a response through a clk_core reset.
  // What becomes of that response is free, but the next trigger on each link must
  // get a whole TXVECTOR, framed from its first word.
  task automatic txvector_reset_case();
    int start [3];
    int count [3];
    realtime begun;
    logic [47:0] ta = 48'h02112233440A;
    configure_links();
    for (int l = 0; l < 3; l++) begin
      start[l] = 32 * l;
      count[l] = trigger_words(start[l], 12'h101 + 17 * l, 300, 0, 61, 7, 3000,
                               48'h02A0B0C00010 + 48'(l), ta);
      plan_record(OWN_RECORD + l, l, 300, 0, 61, 7, 3000, ta, 8'd20, 8'd0);
    end

    // a plain response on every link
    for (int l = 0; l < 3; l++) rx_push(l, start[l], count[l], OWN_RECORD + l);
    wait_idle(40000);

    // hold, reset, release
    for (int l = 0; l < 3; l++) begin
      txvec_hold[l] = 1'b1;
      rx_push(l, start[l], count[l], OWN_RECORD + l);
    end
    begun = $realtime;
    while (!(txvec_seen_valid[0] && txvec_seen_valid[1] && txvec_seen_valid[2]) &&
           $realtime - begun < 10000.0)
      @(posedge clk_phy);
    pulse(0, 6, 300, 1'b0);
    begun = $realtime;
    while ((restarts_seen < restarts_expected || restart_pending) && $realtime - begun < 20000.0)
      @(posedge clk_core);
    wait_ns(2000);
    for (int l = 0; l < 3; l++) txvec_hold[l] = 1'b0;

    // an abandoned response may keep a part of its TXVECTOR
    wait_ns(5000);
    for (int l = 0; l < 3; l++) begin
      if (resp_active[l] && resp_may_abort[l] && txvec_count[l] < 4) begin
        resp_active[l] = 1'b0;
        txvec_seen_valid[l] = 1'b0;
      end
    end
    wait_idle(40000);

    // the next response
    for (int l = 0; l < 3; l++) rx_push(l, start[l], count[l], OWN_RECORD + l);
    wait_idle(40000);
    for (int l = 0; l < 3; l++) rx_push(l, start[l], count[l], OWN_RECORD + l);
    wait_idle(40000);
  endtask

  // DIRECTED: RING INDEX WRAP
  function automatic void wrap_post();
    int count = 0;
    if (wrap_posted - wrap_reported > WRAP_WINDOW - WRAP_BATCH) return;
    while (count < WRAP_BATCH && wrap_posted < WRAP_MPDUS) begin
      if (wrap_posted >= WRAP_SLOTS && !wrap_status[wrap_posted % WRAP_SLOTS])
        fail($sformatf("index %0d reposted over an unreported one", wrap_posted));
      wrap_sent[wrap_posted % WRAP_SLOTS] = 1'b0;
      wrap_status[wrap_posted % WRAP_SLOTS] = 1'b0;
      ring_entry(0, wrap_posted, wrap_desc(wrap_posted));
      wrap_posted++;
      count++;
    end
    if (count > 0) upd_push({4'd2, 2'b00, 2'd0, 40'd0, 16'(wrap_posted)});
  endfunction

  task automatic wrap_case();
    int start [3];
    int count [3];
    int triggers = 0;
    int reported_before = 0;
    longint progress_at = 0;
    longint row_wrap_at = -1;
    longint index_wrap_at = -1;
    logic [47:0] ta = 48'h02112233440A;

    // payload bytes, ring and registers
    for (int i = 0; i < WRAP_PAYLOADS * 32; i++)
      mem[(WRAP_PAYLOAD + 32'(i)) >> 4][(i % 16) * 8 +: 8] = 8'($urandom);
    configure_links();
    tid_update(0, 200000);
    tid_update(3, 3000);

    // one trigger per link, each answered by a PSDU of 29,978 bytes (RU 242, MCS 7)
    for (int l = 0; l < 3; l++) begin
      start[l] = 32 * l;
      count[l] = trigger_words(start[l], 12'h101 + 17 * l, 2230, 0, 61, 7, 30000,
                               48'h02A0B0C00010 + 48'(l), ta);
      plan_record(OWN_RECORD + l, l, 2230, 0, 61, 7, 30000, ta, 8'd20, 8'd0);
    end

    // triggers on every free link until all MPDUs are reported
    while (wrap_reported < WRAP_MPDUS) begin
      @(negedge clk_core);
      wrap_post();
      for (int l = 0; l < 3; l++) begin
        if (wrap_posted > txl_count[0] + txl_count[1] + txl_count[2] && link_free(l)) begin
          rx_push(l, start[l], count[l], OWN_RECORD + l);
          triggers++;
        end
      end
      if (row_wrap_at < 0 && wrap_reported >= 32768) row_wrap_at = core_cycle;
      if (index_wrap_at < 0 && wrap_reported >= 65536) index_wrap_at = core_cycle;
      if (wrap_reported != reported_before) begin
        reported_before = wrap_reported;
        progress_at = core_cycle;
      end else if (core_cycle - progress_at > 50000) begin
        fail($sformatf("no status for 50,000 cycles: index %0d of %0d posted is the first unreported",
                       wrap_reported, wrap_posted));
      end
      if (errors > 0) break;
    end
    wait_idle(100000);
    for (int l = 0; l < 3; l++) begin
      if (txl_done[l] != txl_count[l])
        fail($sformatf("link %0d: %0d MPDUs transmitted without a status", l, txl_count[l] - txl_done[l]));
    end
    if (wrap_reported != WRAP_MPDUS)
      fail($sformatf("%0d of %0d MPDUs reported", wrap_reported, WRAP_MPDUS));
    $display("wrap: %0d MPDUs on AC_BE in %0d responses, sent on links 0 to 2: %0d %0d %0d; rows wrapped by cycle %0d, ring index by cycle %0d",
             wrap_reported, triggers, txl_count[0], txl_count[1], txl_count[2], row_wrap_at, index_wrap_at);
  endtask

  // DIRECTED: BENCH-MADE MPDUS
  // Random payload bytes at a random alignment from payload_next up. The sequence number
  // is the descriptor's own number.
  logic [31:0] payload_next = 32'h0008_0000;

  function automatic void add_mpdus(int aci, int count, int min_bytes, int max_bytes);
    int tids [4][2] = '{'{0, 3}, '{1, 2}, '{4, 5}, '{6, 7}};
    int d;
    int length;
    logic [31:0] address;
    for (int k = 0; k < count; k++) begin
      d = desc_count[aci];
      length = min_bytes + int'($urandom % (max_bytes - min_bytes + 1));
      address = payload_next + 32'($urandom % 16);
      if (d >= MAX_DESC || epoch_len[aci] >= MAX_INDEX || address + 32'(length) > 32'(MEM_WORDS * 16)) begin
        fail("bench-made descriptors run out");
        return;
      end
      for (int i = 0; i < length; i++)
        mem[(address + 32'(i)) >> 4][int'((address + 32'(i)) % 16) * 8 +: 8] = 8'($urandom);
      descs[aci * MAX_DESC + d] = {2'b00, 12'(d), 4'(tids[aci][$urandom % 2]), address, 14'(length)};
      desc_by_seq[aci][d] = d;
      epoch_desc[aci][epoch_len[aci]] = d;
      index_of_desc[aci][d] = epoch_len[aci];
      epoch_len[aci]++;
      desc_count[aci]++;
      payload_next = address + 32'(length);
    end
  endfunction

  // A trigger on link for a PSDU of min_bytes to max_bytes that prefers aci. RU 242 at
  // MCS 7 carries 1170 bits a symbol, and the UL Length is the shortest for the symbols.
  function automatic void own_trigger(int link, int min_bytes, int max_bytes, int aci);
    logic [47:0] ta = 48'h02112233440A;
    int low = (8 * min_bytes + 22 + 1169) / 1170;
    int high = (8 * max_bytes + 22) / 1170;
    int symbols = low + int'($urandom % (high - low + 1));
    int ul_length = 3 * ((symbols * 144 + 248 + 39) / 40) - 5;
    int count;
    int length;
    count = trigger_words(32 * link, 12'h101 + 17 * link, ul_length, 0, 61, 7, 30000,
                          48'h02A0B0C00010 + 48'(link), ta, aci);
    plan_record(OWN_RECORD + link, link, ul_length, 0, 61, 7, 30000, ta, 8'd20, 8'd0);
    length = int'(record_word(OWN_RECORD + link, 5));
    if (length < min_bytes || length > max_bytes)
      fail($sformatf("bench trigger plans %0d bytes, not %0d to %0d", length, min_bytes, max_bytes));
    rx_push(link, 32 * link, count, OWN_RECORD + link);
  endfunction

  function automatic bit link_open(int link);
    if (resp_active[link] || rx_busy[link] || rxq_head[link] != rxq_tail[link]) return 1'b0;
    for (int i = expect_head[link]; i < expect_tail[link]; i++)
      if (!expect_optional[link][i % QUEUE]) return 1'b0;
    return core_cycle - ppdu_end_cycle[link] > 300;
  endfunction

  function automatic int unreported(int aci);
    int count = 0;
    for (int i = 0; i < posted[aci]; i++) if (status_seen[aci][i] == 0) count++;
    return count;
  endfunction

  task automatic wait_restarts(longint timeout_ns);
    realtime begun = $realtime;
    while ((restarts_seen < restarts_expected || restart_pending) && $realtime - begun < real'(timeout_ns))
      @(posedge clk_core);
    if (restarts_seen < restarts_expected) fail("no RESTART status after the reset");
  endtask

  // Triggers on links 0 to links - 1 whenever they are open, until every posted MPDU of
  // aci has a status.
  task automatic drain(int aci, int links, int min_bytes, int max_bytes);
    int left;
    int left_before = -1;
    longint progress_at = core_cycle;
    forever begin
      @(negedge clk_core);
      left = unreported(aci);
      if (left == 0 && restarts_seen == restarts_expected && !restart_pending) break;
      if (left != left_before) begin
        left_before = left;
        progress_at = core_cycle;
      end else if (core_cycle - progress_at > 100000) begin
        fail($sformatf("no status for 100,000 cycles: %0d of %0d posted MPDUs of ACI %0d have none",
                       left, posted[aci], aci));
        break;
      end
      if (left == 0 || restart_pending || restarts_seen != restarts_expected) continue;
      for (int l = 0; l < links; l++) if (link_open(l)) own_trigger(l, min_bytes, max_bytes, aci);
    end
    wait_idle(200000);
  endtask

  // DIRECTED: PAYLOAD WINDOW ACROSS A RESET
  // Large AC_BK MPDUs are fetched at a fabric latency of 600 to 900 clk_fab cycles and
  // sent on every link, and rst_phy_n (domain 1) or rst_core_n (domain 0) is pulsed for
  // 10 cycles 1 to 6 us into the PSDUs. A clk_core reset waits for a payload burst to be
  // issued, and is left out of a round whose window is full. A PSDU may underrun at this
  // latency. The beat monitor watches the limits throughout.
  task automatic window_reset_case(int domain);
    localparam int ROUNDS = 12;
    realtime begun;
    int bursts;
    int resets = 0;
    configure_links(1, 32'h0004_4000, 8);
    axi_latency_min = 600;
    axi_latency_max = 900;
    abort_allowed = 1'b1;
    tid_update(1, 80000);
    tid_update(2, 50000);

    for (int round = 0; round < ROUNDS; round++) begin
      if (unreported(1) < 12) begin
        add_mpdus(1, 12, 3000, 6000);
        post(1, 12);
      end
      wait_ns(3000);
      for (int l = 0; l < 3; l++) own_trigger(l, 8000, 12000, 1);
      begun = $realtime;
      while (!(psdu_active[0] || psdu_active[1] || psdu_active[2]) && $realtime - begun < 40000.0)
        @(posedge clk_phy);
      if (!(psdu_active[0] || psdu_active[1] || psdu_active[2])) fail("no PSDU started");
      wait_ns(1000 + longint'($urandom % 5001));
      if (domain == 0) begin
        bursts = burst_tail[9];
        begun = $realtime;
        while (burst_tail[9] == bursts && $realtime - begun < 10000.0) @(posedge clk_fab);
      end
      if (domain != 0 || burst_tail[9] != bursts) begin
        pulse(domain, 10, int'($urandom % 1000), 1'b0);
        resets++;
      end
      wait_restarts(20000);
      wait_idle(200000);
    end
    if (resets < ROUNDS / 2) fail($sformatf("%0d of %0d resets came with payload bursts issued", resets, ROUNDS));

    // the rest without resets
    drain(1, 3, 8000, 12000);
  endtask

  // DIRECTED: RING RESET WITH DESCRIPTORS POSTED
  // 200 short AC_BE MPDUs, more than the cache holds, in a ring of 256 entries away from
  // address 0. The ring is reset while link 0 sends, the host writes its settings back
  // unchanged as soon as the ring answers and posts nothing new, and further triggers on
  // link 0 must send every posted MPDU once, in ring order. Every descriptor read is
  // checked against the ring, from the first cycle after the reset on.
  task automatic ring_reset_case();
    realtime begun;
    configure_links(0, 32'h0004_0800, 8);
    tid_update(0, 9000);
    tid_update(3, 4000);
    add_mpdus(0, 200, 1, 60);
    post(0, 200);
    wait_ns(2000);
    own_trigger(0, 6000, 9000, 0);
    begun = $realtime;
    while (!psdu_active[0] && $realtime - begun < 40000.0) @(posedge clk_phy);
    if (!psdu_active[0]) fail("link 0 never transmitted");

    pulse(3, 50, int'($urandom % 1000), 1'b1);
    @(posedge clk_ring);
    wait_ring(20000);
    write_registers();
    wait_ring(200000);

    drain(0, 1, 6000, 9000);
  endtask

  // MAIN
  initial begin
    string folder;
    $timeformat(-9, 3, " ns", 0);
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    trace = $test$plusargs("trace");
    folder = {"tests/cases/", test_name, "/"};
    for (int i = 0; i < STEP_WORDS; i++) steps[i] = {OP_END, 120'd0};
    for (int i = 0; i < 16; i++) params[i] = '0;
    for (int i = 0; i < MEM_WORDS; i++) mem[i] = '0;
    wrap_mode = test_name == "wrap";
    if (wrap_mode || test_name == "txvector_reset" || test_name == "window_reset_phy" ||
        test_name == "window_reset_core" || test_name == "ring_reset_posted") begin
      params[12] = 32'd65536;
      params[13] = 32'd2000;
    end else begin
      $readmemh({folder, "steps.hex"}, steps);
      $readmemh({folder, "rx.hex"}, rx_words);
      $readmemh({folder, "records.hex"}, records);
      $readmemh({folder, "descs.hex"}, descs);
      $readmemh({folder, "params.hex"}, params);
      $readmemh({folder, "memory.hex"}, mem);
    end
    if (params[13] == 0) begin
      $display("BENCH FAIL case %s not found", test_name);
      $error("no case files");
      $finish;
    end
    if ($value$plusargs("seed=%d", params[12])) $display("seed %0d", params[12]);
    void'($urandom(params[12]));

    for (int a = 0; a < 4; a++) begin
      desc_count[a] = int'(params[8 + a]);
      epoch_len[a] = desc_count[a];
      posted[a] = 0;
      for (int s = 0; s < 4096; s++) desc_by_seq[a][s] = -1;
      for (int d = 0; d < MAX_DESC; d++) index_of_desc[a][d] = -1;
      for (int d = 0; d < desc_count[a]; d++) begin
        if (desc_by_seq[a][int'(desc_word(a, d)[61:50])] >= 0)
          fail("case reuses a seq_number number");
        desc_by_seq[a][int'(desc_word(a, d)[61:50])] = d;
        epoch_desc[a][d] = d;
        index_of_desc[a][d] = d;
      end
      for (int i = 0; i < MAX_INDEX; i++) begin
        status_seen[a][i] = 0;
        tx_seen[a][i] = 0;
      end
    end
    for (int l = 0; l < 3; l++) begin
      for (int a = 0; a < 4; a++) last_index_epoch[l][a] = -1;
      expect_head[l] = 0;
      expect_tail[l] = 0;
      rxq_head[l] = 0;
      rxq_tail[l] = 0;
      resp_active[l] = 1'b0;
      resp_may_abort[l] = 1'b0;
      psdu_active[l] = 1'b0;
      tx_valid_seen[l] = 1'b0;
      txvec_seen_valid[l] = 1'b0;
      txvec_count[l] = 0;
      psdu_words[l] = 0;
      psdu_bytes[l] = 0;
      psdu_ready_cycles[l] = 0;
      tx_words_total[l] = 0;
      rx_busy[l] = 1'b0;
      rx_taken[l] = 1'b0;
      rx_position[l] = 0;
      rx_end[l] = 0;
      txl_count[l] = 0;
      txl_done[l] = 0;
      sts_count[l] = 0;
      sts_done[l] = 0;
    end
    for (int t = 0; t < 8; t++) begin
      tid_now[t] = 0;
      tid_before[t] = 0;
    end
    for (int e = 0; e < 64; e++) epoch_lossy[e] = 1'b0;
    axi_reset_models();

    // power-on reset, which ends with a RESTART status like any clk_core reset
    restarts_expected = 1;
    restart_first = 1'b1;
    #200.3;
    rst_ring_n = 1'b1;
    rst_fab_n = 1'b1;
    rst_phy_n = 1'b1;
    rst_core_n = 1'b1;
    ring_down = 1'b0;
    fab_down = 1'b0;
    phy_down = 1'b0;
    core_down = 1'b0;
    #300;

    if (wrap_mode) begin
      wrap_case();
    end else if (test_name == "txvector_reset") begin
      txvector_reset_case();
    end else if (test_name == "window_reset_phy") begin
      window_reset_case(1);
    end else if (test_name == "window_reset_core") begin
      window_reset_case(0);
    end else if (test_name == "ring_reset_posted") begin
      ring_reset_case();
    end else begin
      run_steps();
      if (test_name == "exact_fit") txvector_hold_case();
    end
    wait_idle(40000);
    if (restarts_seen != restarts_expected)
      fail($sformatf("%0d RESTART statuses for %0d resets", restarts_seen, restarts_expected));
    if (fault_port >= 0 && !fault_done)
      fail($sformatf("stability fault on %s never injected", HELD_NAMES[fault_port]));
    $display("held word cycles: %0d %0d %0d (tx) %0d %0d %0d (txvec) %0d (hq_sts) %0d (ring_out) %0d (axi_ar)",
             held_cycles[0], held_cycles[1], held_cycles[2], held_cycles[3], held_cycles[4],
             held_cycles[5], held_cycles[6], held_cycles[7], held_cycles[8]);
    $display("AXI beats outstanding at most: payload %0d %0d %0d %0d, descriptor %0d %0d %0d %0d",
             beats_peak[8], beats_peak[9], beats_peak[10], beats_peak[11],
             beats_peak[0], beats_peak[1], beats_peak[2], beats_peak[3]);
    $display("%s: %0d PSDU words on links 0 to 2: %0d %0d %0d", test_name,
             tx_words_total[0] + tx_words_total[1] + tx_words_total[2],
             tx_words_total[0], tx_words_total[1], tx_words_total[2]);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL %0d errors", errors);
    $finish;
  end

  // WATCHDOG
  initial begin
    #1;
    wait (params[13] != 0);
    #(real'(params[13]) * 1000.0);
    $display("BENCH FAIL watchdog at %0t", $realtime);
    $error("watchdog");
    $finish;
  end

endmodule
