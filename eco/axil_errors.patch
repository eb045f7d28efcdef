--- a/rtl/ppe_axil_slave.sv
+++ b/rtl/ppe_axil_slave.sv
@@ -11,6 +11,7 @@
   input s_axil_wvalid,
   output s_axil_wready,
   input [31:0] s_axil_wdata,
+  input [3:0] s_axil_wstrb,
   output s_axil_bvalid,
   input s_axil_bready,
   output [1:0] s_axil_bresp,
@@ -54,6 +55,18 @@
   logic next_have_ar;
   logic next_busy;
   logic core_idle;
+  logic write_whole;
+  logic write_error;
+  logic response_error;
+
+  // offsets of the register map, which is the same in both revisions
+  function automatic logic mapped(input logic [15:2] address);
+    logic registers;
+    logic tables;
+    registers = address[9:8] == 2'b00 && (address[7:2] <= 6'h09 || address[7:2] == 6'h10);
+    tables = (address[9:8] == 2'b01 || address[9:8] == 2'b10) && address[7:6] == 2'b00;
+    return address[15:14] == 2'b01 || (address[15:10] == 6'd0 && (registers || tables));
+  endfunction
 
   assign aw_take = s_axil_awvalid && awready;
   assign w_take = s_axil_wvalid && wready;
@@ -71,12 +84,18 @@
   assign next_have_ar = (have_ar || ar_take) && !start_read;
   assign next_busy = start_write || start_read || req || (bvalid && !s_axil_bready) || (rvalid && !s_axil_rready);
 
+  // a write with a strobe clear or to an unmapped offset is answered here and
+  // never reaches the core domain
+  assign write_error = !write_whole || !mapped(aw_address);
+
   // address and data holding
   always_ff @(posedge lite_clk) begin
     if (aw_take)
       aw_address <= s_axil_awaddr[15:2];
     if (w_take)
       w_data <= s_axil_wdata;
+    if (w_take)
+      write_whole <= &s_axil_wstrb;
     if (ar_take)
       ar_address <= s_axil_araddr[15:2];
     if (start_write || start_read) begin
@@ -98,17 +117,18 @@
       awready <= 1'b0;
       wready <= 1'b0;
       arready <= 1'b0;
+      response_error <= 1'b0;
     end else begin
       have_aw <= next_have_aw;
       have_w <= next_have_w;
       have_ar <= next_have_ar;
 
-      if (start_write || start_read)
+      if ((start_write && !write_error) || start_read)
         req <= 1'b1;
       else if (ack)
         req <= 1'b0;
 
-      if (req && ack && req_write)
+      if ((req && ack && req_write) || (start_write && write_error))
         bvalid <= 1'b1;
       else if (s_axil_bready)
         bvalid <= 1'b0;
@@ -118,6 +138,11 @@
       else if (s_axil_rready)
         rvalid <= 1'b0;
 
+      if (start_write)
+        response_error <= write_error;
+      else if (start_read)
+        response_error <= !mapped(ar_address);
+
       awready <= !next_have_aw && !next_have_ar && !next_busy && core_idle;
       wready <= !next_have_w && !next_busy && core_idle;
       arready <= !next_have_ar && !next_have_aw && !next_busy && core_idle;
@@ -132,7 +157,7 @@
   assign s_axil_arready = arready && !lite_rst;
   assign s_axil_bvalid = bvalid && !lite_rst;
   assign s_axil_rvalid = rvalid && !lite_rst;
-  assign s_axil_bresp = 2'b00;
-  assign s_axil_rresp = 2'b00;
+  assign s_axil_bresp = {response_error, 1'b0};
+  assign s_axil_rresp = {response_error, 1'b0};
 
 endmodule
--- a/rtl/ppe_metal_revision.sv
+++ b/rtl/ppe_metal_revision.sv
@@ -2,7 +2,7 @@
   output [3:0] revision
 );
 
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
 
   // every bit has a tie cell of each polarity beside it, so that a metal
   // change can move the bit from one to the other without a new cell
--- a/rtl/ppe_tile.sv
+++ b/rtl/ppe_tile.sv
@@ -32,10 +32,7 @@
   input s_axil_wvalid,
   output s_axil_wready,
   input [31:0] s_axil_wdata,
-  // every access is a whole word
-  // verilator lint_off UNUSEDSIGNAL
   input [3:0] s_axil_wstrb,
-  // verilator lint_on UNUSEDSIGNAL
   output s_axil_bvalid,
   input s_axil_bready,
   output [1:0] s_axil_bresp,
@@ -142,6 +139,7 @@
     .s_axil_wvalid(s_axil_wvalid),
     .s_axil_wready(s_axil_wready),
     .s_axil_wdata(s_axil_wdata),
+    .s_axil_wstrb(s_axil_wstrb),
     .s_axil_bvalid(s_axil_bvalid),
     .s_axil_bready(s_axil_bready),
     .s_axil_bresp(s_axil_bresp),
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -5,11 +5,12 @@
 every output against a reference model written from the Merlon-PPE interface
 document. The design stands once, as ``dut``, with its default parameters
 unless the macro ``TILE_PARAMETERS`` gives others (for example
-``-DTILE_PARAMETERS=.ENGINES(2)``). The bench reads the engine count from
-``STATUS`` and the revision from ``FEATURES`` at run time, so one bench serves
-every engine count and both revisions. ``REVISION`` must read
-``METAL_REVISION`` of ``ppe_tb_pkg.sv``, the one line that changes for a metal
-revision.
+``-DTILE_PARAMETERS=.ENGINES(2)``). The bench reads the revision from
+``FEATURES`` at run time, so one bench serves both revisions. ``REVISION``
+must read ``METAL_REVISION`` of ``ppe_tb_pkg.sv`` and ``STATUS.ENGINES`` must
+read ``TILE_ENGINES`` there. These two lines are the ones that change
+between the layer sets. Metal revision 1 of the one-engine tile sets them to
+1 and 1, and the two-engine tile to 0 and 2.
 
 .. list-table::
    :header-rows: 1
@@ -27,6 +28,9 @@
      - clocks, resets, bus models, monitors, checks and register access
    * - ``ppe_tile_tests.svh``
      - the runs, included by ``ppe_tile_tb.sv``
+   * - ``ppe_axil_error_tests.svh``
+     - the AXI4-Lite responses expected of the layer set, a master with chosen
+       strobes and handshake order, and the ``axil_errors`` run
    * - ``ppe_tile_assertions.sv``
      - assertions bound into the design on the valid bits of the active
        register set, the use of every memory output and the descriptor
@@ -229,6 +233,30 @@
        by hand), a first beat left alone for 60 cycles before a whole header
        (only that header goes through, and ``STATUS`` counts no header for the
        lone beat), then random framing.
+   * - ``+test=axil_errors``
+     - Only in a layer set with error responses, where the ``axil`` run also
+       goes on with it after a reset of both domains. Reads and writes
+       at the first and last offset of every range of the register map and
+       just outside it, also with the two low address bits set. A read of an
+       undefined offset answers SLVERR with 0, and ``s_axil_rvalid`` rises
+       three edges after the address is taken, as for a register read. A
+       write to an undefined offset, or with any strobe clear at any offset,
+       answers SLVERR with ``s_axil_bvalid`` rising at the edge after the
+       later of address and data, and changes nothing: every register, both
+       tables and the written bundles are read back. Whole writes to
+       ``STATUS``, ``FEATURES`` and ``REVISION`` answer OKAY and change
+       nothing. Staged code words survive partial code writes and writes
+       beside the code window, and word 3 then writes the bundle from them.
+       OKAY and error accesses follow each other back to back in all 25
+       orders of five kinds, with address and data together or in either
+       order, and a write and a read are offered in the same cycle. Error
+       responses are held back by the master, and a read after an error write
+       must be taken as after an OKAY write. Error and OKAY accesses are cut
+       by AXI4-Lite resets (an address or a data beat alone among them) and
+       held into a core reset, and each reset is followed by an access in its
+       first cycle. Last, partial writes to the tables, ``CTRL`` and the
+       running program go on while headers flow, and the model checks the
+       headers.
 
 Checks in every run
 -------------------
@@ -253,8 +281,15 @@
   ``lkup_req_valid`` are low from the cycle it takes effect, two cycles after
   the pin falls, until two cycles after it rises. During an AXI4-Lite reset
   every ready and valid output of the port is low.
-* AXI4-Lite responses are OKAY, hold until taken and follow an accepted
-  access. Control outputs are never unknown after reset.
+* AXI4-Lite responses are those that the bench expects of the layer set for
+  the accepted address and strobes, hold until taken and follow an accepted
+  access. Error responses are expected from metal revision 1 of the
+  one-engine tile and in every revision of the two-engine tile, that is where
+  ``METAL_REVISION`` is 1 or more or ``STATUS.ENGINES`` reads 2 at bring-up.
+  Without them every response is OKAY and ``lite_write`` draws the strobes at
+  random. With them it sets all four, bit 0 of both responses must stay 0,
+  and a read answered SLVERR must return 0. Control outputs are never unknown
+  after reset.
 
 Bound assertions
 ----------------
@@ -342,6 +377,13 @@
 Not tested
 ----------
 
+* Whether an OKAY access of a layer set with error responses keeps the
+  handshake and cycle counts of the base layers. The interface document gives no count for a
+  write, so ``axil_errors`` judges only that a read after an error write is
+  taken as after an OKAY write, and the timing of register reads.
+* The response timing of an error write that waits through a core reset. The
+  interface document gives it only when nothing else is in progress, so the
+  run checks the response and not its edge.
 * Two engines fetching one bank in the same cycle when the tile is built with
   one engine. The conflict run then exercises only code access against fetch.
 * The park and ``DONE`` costs, which the conflict run prints without
--- /dev/null
+++ b/tb/ppe_axil_error_tests.svh
@@ -0,0 +1,613 @@
+  // error responses of the layer set
+
+  localparam bit [1:0] RESP_OKAY = 2'b00;
+  localparam bit [1:0] RESP_SLVERR = 2'b10;
+  localparam int RESPONSE_LIMIT = 400;
+
+  function automatic bit defined_offset(bit [15:0] address);
+    bit [15:0] word;
+    word = {address[15:2], 2'b00};
+    if (word <= A_CNT_RSP_DROP || word == A_HASH_SEED) return 1;
+    if (word >= a_dispatch(0) && word <= a_dispatch(15)) return 1;
+    if (word >= a_const(0) && word <= a_const(15)) return 1;
+    return word >= a_code(0, 0) && word <= a_code(1023, 3);
+  endfunction
+
+  // The responses follow the layer set, not REVISION alone: metal revision 1
+  // of the one-engine tile answers SLVERR, and so does the two-engine tile in
+  // every revision. The engine count is the one read from STATUS at bring-up.
+  function automatic bit error_responses();
+    return METAL_REVISION >= 4'd1 || engines == 2;
+  endfunction
+
+  // STATUS.ENGINES against the engine count of the layer set
+  function automatic void check_engine_count(int value);
+    if (value != TILE_ENGINES) begin
+      error($sformatf("STATUS.ENGINES reads %0d, the layer set has %0d engines", value, TILE_ENGINES));
+    end
+  endfunction
+
+  function automatic bit [1:0] write_response(bit [15:0] address, bit [3:0] strobe);
+    if (!error_responses() || (defined_offset(address) && strobe == 4'hF)) return RESP_OKAY;
+    return RESP_SLVERR;
+  endfunction
+
+  function automatic bit [1:0] read_response(bit [15:0] address);
+    if (!error_responses() || defined_offset(address)) return RESP_OKAY;
+    return RESP_SLVERR;
+  endfunction
+
+  // Writes from lite_write set every strobe once a partial write is an
+  // error, and draw them at random in layers that ignore them.
+  function automatic bit [3:0] master_strobe(bit [3:0] drawn);
+    return error_responses() ? 4'hF : drawn;
+  endfunction
+
+  // response bits in every test
+  always @(posedge lite_clk) begin
+    if (error_responses() && lite_checks_on && lite_q2) begin
+      if (s_axil_bresp[0] !== 1'b0) error($sformatf("bresp %b, bit 0 must stay 0", s_axil_bresp));
+      if (s_axil_rresp[0] !== 1'b0) error($sformatf("rresp %b, bit 0 must stay 0", s_axil_rresp));
+      if (s_axil_rvalid === 1'b1 && s_axil_rresp === RESP_SLVERR && s_axil_rdata !== '0) begin
+        error($sformatf("rdata %08h with SLVERR, 0 expected", s_axil_rdata));
+      end
+    end
+  end
+
+  // register contents
+
+  bit [31:0] staged_words[3];
+  int known_bundles[$];
+
+  function automatic bit [31:0] register_value(bit [15:0] address, output bit [31:0] mask);
+    bit [15:0] word;
+    int index;
+    word = {address[15:2], 2'b00};
+    mask = '1;
+    if (!defined_offset(word)) return '0;
+    if (word >= a_code(0, 0)) begin
+      index = int'(word - a_code(0, 0)) / 16;
+      return model.code[index][32 * int'(word[3:2]) +: 32];
+    end
+    if (word >= a_const(0)) return model.consts[int'(word - a_const(0)) / 4];
+    if (word >= a_dispatch(0)) return 32'(model.dispatch[int'(word - a_dispatch(0)) / 4]);
+    case (word)
+      A_CTRL: return 32'(run_allowed);
+      A_STATUS: begin
+        mask = 32'h0000_7F03;
+        return 32'(engines);
+      end
+      A_FEATURES: return 32'(hash_rev);
+      A_REVISION: return 32'(METAL_REVISION);
+      A_CNT_HDR_IN: return exp_hdr_in;
+      A_CNT_HDR_OUT: return exp_hdr_out;
+      A_CNT_FRAME_DROP: return exp_frame_drop;
+      A_CNT_LKUP_REQ: return exp_lkup_req;
+      A_CNT_LKUP_RSP: return exp_lkup_rsp;
+      A_CNT_RSP_DROP: return exp_rsp_drop;
+      default: return hash_rev ? model.hash_seed : '0;
+    endcase
+  endfunction
+
+  function automatic void note_write(bit [15:0] address, bit [31:0] data);
+    bit [15:0] word;
+    int index;
+    word = {address[15:2], 2'b00};
+    if (!defined_offset(word)) return;
+    if (word >= a_code(0, 0)) begin
+      index = int'(word - a_code(0, 0)) / 16;
+      if (word[3:2] != 2'd3) begin
+        staged_words[word[3:2]] = data;
+      end else begin
+        model.code[index] = {data, staged_words[2], staged_words[1], staged_words[0]};
+        if (!(index inside {known_bundles})) known_bundles.push_back(index);
+      end
+    end else if (word >= a_const(0)) begin
+      model.consts[int'(word - a_const(0)) / 4] = data;
+    end else if (word >= a_dispatch(0)) begin
+      model.dispatch[int'(word - a_dispatch(0)) / 4] = data[9:0];
+    end else begin
+      case (word)
+        A_CTRL: run_allowed = data[0];
+        A_CNT_HDR_IN: exp_hdr_in = data;
+        A_CNT_HDR_OUT: exp_hdr_out = data;
+        A_CNT_FRAME_DROP: exp_frame_drop = data;
+        A_CNT_LKUP_REQ: exp_lkup_req = data;
+        A_CNT_LKUP_RSP: exp_lkup_rsp = data;
+        A_CNT_RSP_DROP: exp_rsp_drop = data;
+        A_HASH_SEED: if (hash_rev) model.hash_seed = data;
+        default: ;
+      endcase
+    end
+  endfunction
+
+  // master with chosen strobes and handshake order
+
+  // Order 0 offers address and data together, 1 the address first and 2 the
+  // data first. Edges are lite_clk edges counted from the offer. The response
+  // is taken hold edges after it is first seen, or left waiting when hold is
+  // negative.
+  task automatic strobe_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                              input int order, input int hold, output bit [1:0] response,
+                              output int taken, output int seen);
+    int edges;
+    bit address_done;
+    bit data_done;
+    response = 2'b11;
+    taken = -1;
+    seen = -1;
+    @(negedge clk);
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_wstrb = strobe;
+    s_axil_awvalid = (order != 2);
+    s_axil_wvalid = (order != 1);
+    s_axil_bready = 1'b0;
+    address_done = 0;
+    data_done = 0;
+    edges = 0;
+    while (!(address_done && data_done)) begin
+      @(posedge lite_clk);
+      edges++;
+      if (s_axil_awvalid && s_axil_awready === 1'b1) address_done = 1;
+      if (s_axil_wvalid && s_axil_wready === 1'b1) data_done = 1;
+      @(negedge clk);
+      s_axil_awvalid = !address_done && (order != 2 || data_done);
+      s_axil_wvalid = !data_done && (order != 1 || address_done);
+      if (edges > RESPONSE_LIMIT) begin
+        error($sformatf("write to %04h not accepted", address));
+        s_axil_awvalid = 1'b0;
+        s_axil_wvalid = 1'b0;
+        return;
+      end
+    end
+    taken = edges;
+
+    s_axil_bready = (hold == 0);
+    forever begin
+      @(posedge lite_clk);
+      edges++;
+      if (s_axil_bvalid === 1'b1) begin
+        if (seen < 0) begin
+          seen = edges;
+          response = s_axil_bresp;
+        end
+        if (s_axil_bready) break;
+        if (hold < 0) return;
+      end
+      if (edges > taken + RESPONSE_LIMIT) begin
+        error($sformatf("no response to the write to %04h", address));
+        break;
+      end
+      @(negedge clk);
+      s_axil_bready = seen >= 0 && hold >= 0 && edges + 1 - seen >= hold;
+    end
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+  endtask
+
+  task automatic strobe_read(input bit [15:0] address, input int hold, output bit [31:0] data,
+                             output bit [1:0] response, output int taken, output int seen);
+    int edges;
+    response = 2'b11;
+    data = '0;
+    taken = -1;
+    seen = -1;
+    @(negedge clk);
+    s_axil_araddr = address;
+    s_axil_arvalid = 1'b1;
+    s_axil_rready = 1'b0;
+    edges = 0;
+    while (taken < 0) begin
+      @(posedge lite_clk);
+      edges++;
+      if (s_axil_arready === 1'b1) taken = edges;
+      @(negedge clk);
+      s_axil_arvalid = taken < 0;
+      if (edges > RESPONSE_LIMIT) begin
+        error($sformatf("read of %04h not accepted", address));
+        s_axil_arvalid = 1'b0;
+        return;
+      end
+    end
+
+    s_axil_rready = (hold == 0);
+    forever begin
+      @(posedge lite_clk);
+      edges++;
+      if (s_axil_rvalid === 1'b1) begin
+        if (seen < 0) begin
+          seen = edges;
+          response = s_axil_rresp;
+          data = s_axil_rdata;
+        end
+        if (s_axil_rready) break;
+        if (hold < 0) return;
+      end
+      if (edges > taken + RESPONSE_LIMIT) begin
+        error($sformatf("no response to the read of %04h", address));
+        break;
+      end
+      @(negedge clk);
+      s_axil_rready = seen >= 0 && hold >= 0 && edges + 1 - seen >= hold;
+    end
+    @(negedge clk);
+    s_axil_rready = 1'b0;
+  endtask
+
+  // take a response left waiting
+  task automatic take_response(input bit write, input bit [1:0] expected, input string name);
+    int edges;
+    @(negedge clk);
+    if (write) s_axil_bready = 1'b1;
+    else s_axil_rready = 1'b1;
+    for (edges = 0; edges < RESPONSE_LIMIT; edges++) begin
+      @(posedge lite_clk);
+      if (write && s_axil_bvalid === 1'b1) begin
+        if (s_axil_bresp !== expected) error($sformatf("%s: held write response %b, %b expected", name, s_axil_bresp, expected));
+        break;
+      end
+      if (!write && s_axil_rvalid === 1'b1) begin
+        if (s_axil_rresp !== expected) error($sformatf("%s: held read response %b, %b expected", name, s_axil_rresp, expected));
+        break;
+      end
+    end
+    if (edges == RESPONSE_LIMIT) error($sformatf("%s: held response gone", name));
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+  endtask
+
+  // checked accesses
+
+  // With timed set and the port idle before, an error write must raise
+  // bvalid at the edge after the one that took it, and a read outside the
+  // code window must raise rvalid three edges after its address.
+  task automatic check_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe,
+                             input int order, input bit timed, input string name);
+    bit [1:0] response;
+    bit [1:0] expected;
+    int taken;
+    int seen;
+    expected = write_response(address, strobe);
+    if (timed) repeat (8) @(posedge lite_clk);
+    strobe_write(address, data, strobe, order, 0, response, taken, seen);
+    if (verbose) $display("cycle %0d: write %04h %08h strobes %b order %0d, %b, edges %0d and %0d", cycle, address, data, strobe, order, response, taken, seen);
+    if (response !== expected) begin
+      error($sformatf("%s: write of %04h with strobes %b answered %b, %b expected", name, address, strobe, response, expected));
+    end
+    if (timed && expected == RESP_SLVERR && seen != taken + 2) begin
+      error($sformatf("%s: bvalid seen %0d edges after the write to %04h was taken, 2 expected", name, seen - taken, address));
+    end
+    if (expected == RESP_OKAY) note_write(address, data);
+  endtask
+
+  task automatic check_read(input bit [15:0] address, input bit timed, input string name);
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] mask;
+    bit [1:0] response;
+    bit [1:0] expected;
+    int taken;
+    int seen;
+    expected = read_response(address);
+    value = register_value(address, mask);
+    if (timed) repeat (8) @(posedge lite_clk);
+    strobe_read(address, 0, data, response, taken, seen);
+    if (verbose) $display("cycle %0d: read %04h %08h, %b, edges %0d and %0d", cycle, address, data, response, taken, seen);
+    if (response !== expected) error($sformatf("%s: read of %04h answered %b, %b expected", name, address, response, expected));
+    if ((data & mask) !== (value & mask)) error($sformatf("%s: %04h reads %08h, %08h expected", name, address, data, value & mask));
+    if (timed && !(defined_offset(address) && address >= a_code(0, 0)) && seen != taken + 4) begin
+      error($sformatf("%s: rvalid seen %0d edges after the read of %04h was taken, 4 expected", name, seen - taken, address));
+    end
+  endtask
+
+  task automatic check_registers(input string when);
+    bit [15:0] addresses[$];
+    addresses = '{A_CTRL, A_STATUS, A_FEATURES, A_REVISION, A_CNT_HDR_IN, A_CNT_HDR_OUT, A_CNT_FRAME_DROP,
+                  A_CNT_LKUP_REQ, A_CNT_LKUP_RSP, A_CNT_RSP_DROP, A_HASH_SEED};
+    for (int k = 0; k < 16; k++) addresses.push_back(a_dispatch(k));
+    for (int k = 0; k < 16; k++) addresses.push_back(a_const(k));
+    foreach (known_bundles[i]) for (int w = 0; w < 4; w++) addresses.push_back(a_code(known_bundles[i], w));
+    foreach (addresses[i]) check_read(addresses[i], 0, when);
+  endtask
+
+  task automatic put_bundle(input int address, input bundle_t b);
+    for (int w = 0; w < 4; w++) check_write(a_code(address, w), b[32 * w +: 32], 4'hF, w % 3, 0, "bundle write");
+  endtask
+
+  // one access of a kind: an OKAY write, a partial write, a write to an
+  // undefined offset, an OKAY read, a read of an undefined offset
+  task automatic access_of_kind(input int kind, input int order, input bit [15:0] undefined[$]);
+    bit [15:0] address;
+    bit [31:0] mask;
+    int k;
+    k = rng_test.range(0, 15);
+    address = rng_test.chance(50) ? a_const(k) : a_dispatch(k);
+    case (kind)
+      0: check_write(address, rng_test.next(), 4'hF, order, 0, "OKAY write in a sequence");
+      1: check_write(address, ~register_value(address, mask), 4'(rng_test.range(0, 14)), order, 0, "partial write in a sequence");
+      2: check_write(undefined[rng_test.range(0, undefined.size() - 1)], rng_test.next(), 4'(rng_test.next()), order, 0,
+                     "undefined write in a sequence");
+      3: check_read(rng_test.chance(20) ? A_REVISION : address, 0, "OKAY read in a sequence");
+      default: check_read(undefined[rng_test.range(0, undefined.size() - 1)], 0, "undefined read in a sequence");
+    endcase
+  endtask
+
+  // an address or a data beat taken alone, then an AXI4-Lite reset
+  task automatic half_write(input bit [15:0] address, input bit [31:0] data, input bit [3:0] strobe, input bit address_only);
+    int edges;
+    bit done;
+    @(negedge clk);
+    s_axil_awaddr = address;
+    s_axil_wdata = data;
+    s_axil_wstrb = strobe;
+    s_axil_awvalid = address_only;
+    s_axil_wvalid = !address_only;
+    done = 0;
+    for (edges = 0; edges < RESPONSE_LIMIT && !done; edges++) begin
+      @(posedge lite_clk);
+      done = address_only ? s_axil_awready === 1'b1 : s_axil_wready === 1'b1;
+    end
+    if (!done) error($sformatf("half write to %04h not accepted", address));
+    @(negedge clk);
+    s_axil_awvalid = 1'b0;
+    s_axil_wvalid = 1'b0;
+  endtask
+
+  // returns at the edge that ends the reset, so the next access is offered
+  // in its first cycle
+  task automatic cut_by_lite_reset();
+    @(negedge clk);
+    lite_rst_n = 1'b0;
+    repeat (5) @(posedge lite_clk);
+    @(negedge clk);
+    s_axil_bready = 1'b0;
+    s_axil_rready = 1'b0;
+    lite_rst_n = 1'b1;
+    wait_lite_reset_end_edge();
+  endtask
+
+  task automatic core_reset_to_first_cycle(input int length);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (length) @(negedge clk);
+    rst_n = 1'b1;
+    wait_core_reset_end_edge();
+    if (lite_clk !== 1'b1) @(posedge lite_clk);
+  endtask
+
+  task automatic test_axil_errors();
+    bit [15:0] defined_edges[$];
+    bit [15:0] undefined[$];
+    bit [15:0] targets[$];
+    bit [3:0] strobe;
+    bit [31:0] data;
+    bit [31:0] value;
+    bit [31:0] mask;
+    bit [31:0] words[4];
+    bit [1:0] response;
+    bit [1:0] read_answer;
+    int taken;
+    int seen;
+    int after_okay;
+    int after_error;
+    int bundles[$];
+    program_t forwarding;
+    watchdog_limit = 60000;
+    bring_up();
+    if (!error_responses()) error("no error responses are specified for this layer set");
+
+    defined_edges = '{A_CTRL, A_STATUS, A_FEATURES, A_REVISION, A_CNT_RSP_DROP, A_HASH_SEED,
+                      a_dispatch(0), a_dispatch(15), a_const(0), a_const(15), a_code(0, 0), a_code(1023, 3),
+                      16'h0003, 16'h000F, 16'h0027, 16'h0042, 16'h013F, 16'h0201, 16'h4002, 16'h7FFF};
+    undefined = '{16'h0028, 16'h002C, 16'h003C, 16'h0044, 16'h0080, 16'h00FC, 16'h0140, 16'h01FC,
+                  16'h0240, 16'h0300, 16'h1000, 16'h3FFC, 16'h8000, 16'h8004, 16'hBFFC, 16'hC000,
+                  16'hC00C, 16'hFFFC, 16'h0029, 16'h003F, 16'h3FFF, 16'h8003};
+
+    // known contents
+    check_read(A_REVISION, 1, "REVISION after power-up");
+    for (int k = 0; k < 16; k++) check_write(a_dispatch(k), rng_test.next(), 4'hF, k % 3, 0, "DISPATCH");
+    for (int k = 0; k < 16; k++) check_write(a_const(k), rng_test.next(), 4'hF, k % 3, 0, "CONST");
+    check_write(A_HASH_SEED, 32'h89AB_CDEF, 4'hF, 0, 0, "HASH_SEED");
+    check_write(A_CNT_HDR_IN, 32'h1111_0001, 4'hF, 1, 0, "CNT_HDR_IN");
+    check_write(A_CNT_HDR_OUT, 32'h2222_0002, 4'hF, 2, 0, "CNT_HDR_OUT");
+    check_write(A_CNT_FRAME_DROP, 32'h3333_0003, 4'hF, 0, 0, "CNT_FRAME_DROP");
+    check_write(A_CNT_LKUP_REQ, 32'h4444_0004, 4'hF, 1, 0, "CNT_LKUP_REQ");
+    check_write(A_CNT_LKUP_RSP, 32'h5555_0005, 4'hF, 2, 0, "CNT_LKUP_RSP");
+    check_write(A_CNT_RSP_DROP, 32'h6666_0006, 4'hF, 0, 0, "CNT_RSP_DROP");
+    bundles = '{0, 1, 700, 1022, 1023};
+    foreach (bundles[i]) put_bundle(bundles[i], {rng_test.next(), rng_test.next(), rng_test.next(), rng_test.next()});
+
+    // reads at the edges of every range
+    foreach (defined_edges[i]) check_read(defined_edges[i], 1, "read of a defined offset");
+    foreach (undefined[i]) check_read(undefined[i], 1, "read of an undefined offset");
+
+    // writes to undefined offsets, every strobe set and then some clear
+    foreach (undefined[i]) check_write(undefined[i], rng_test.next() | 32'h1, 4'hF, i % 3, 1, "write to an undefined offset");
+    foreach (undefined[i]) check_write(undefined[i], rng_test.next() | 32'h1, 4'(i % 15), i % 3, 1, "partial write to an undefined offset");
+    check_registers("after writes to undefined offsets");
+
+    // partial writes to defined offsets, the inverse of their contents
+    targets = '{A_CTRL, A_STATUS, A_FEATURES, A_REVISION, A_CNT_HDR_IN, A_CNT_HDR_OUT, A_CNT_FRAME_DROP,
+                A_CNT_LKUP_REQ, A_CNT_LKUP_RSP, A_CNT_RSP_DROP, A_HASH_SEED, a_dispatch(0), a_dispatch(15),
+                a_const(0), a_const(15), a_code(0, 0), a_code(1023, 3), a_code(700, 3), 16'h0001, 16'h0043, 16'h7FFE};
+    foreach (targets[i]) begin
+      strobe = 4'((i * 7) % 15);
+      check_write(targets[i], ~register_value(targets[i], mask), strobe, i % 3, 1, "partial write");
+    end
+    for (int s = 0; s < 15; s++) check_write(a_const(5), ~model.consts[5], 4'(s), s % 3, 1, "partial write to CONST[5]");
+    check_registers("after partial writes");
+
+    // read-only registers take a whole write and keep their value
+    targets = '{A_STATUS, A_FEATURES, A_REVISION, 16'h000E};
+    foreach (targets[i]) check_write(targets[i], '1, 4'hF, i % 3, 0, "write to a read-only register");
+    check_read(A_REVISION, 1, "REVISION after writes");
+    check_read(A_FEATURES, 1, "FEATURES after writes");
+
+    // staged code words survive error writes, and word 3 still writes the
+    // bundle from them
+    for (int w = 0; w < 4; w++) words[w] = rng_test.next();
+    for (int w = 0; w < 3; w++) check_write(a_code(700, w), words[w], 4'hF, w, 0, "staging write");
+    for (int w = 0; w < 4; w++) check_write(a_code(700, w), rng_test.next(), 4'(3 * w + 1), w % 3, 1, "partial code write");
+    targets = '{16'h3FF4, 16'h3FFC, 16'h8000, 16'h8004, 16'h8008, 16'hC000, 16'hC004, 16'hC008, 16'hFFFC};
+    foreach (targets[i]) check_write(targets[i], rng_test.next(), 4'hF, i % 3, 1, "write beside the code window");
+    foreach (known_bundles[i]) for (int w = 0; w < 4; w++) check_read(a_code(known_bundles[i], w), 0, "bundle after error writes");
+    check_write(a_code(700, 3), words[3], 4'hF, 1, 0, "word 3 after error writes");
+    for (int w = 0; w < 4; w++) check_read(a_code(700, w), 0, "bundle 700 from the staged words");
+    check_write(a_code(1022, 3), words[0], 4'hF, 2, 0, "second bundle from the staged words");
+    for (int w = 0; w < 4; w++) check_read(a_code(1022, w), 0, "bundle 1022 from the staged words");
+
+    // an error write answers and frees the port like any other write
+    check_write(a_const(2), rng_test.next(), 4'hF, 0, 1, "write before a timed access");
+    strobe_read(a_const(2), 0, data, read_answer, taken, seen);
+    after_okay = taken;
+    check_write(a_const(2), rng_test.next(), 4'h7, 0, 1, "partial write before a timed access");
+    strobe_read(a_const(2), 0, data, read_answer, taken, seen);
+    after_error = taken;
+    if (after_error != after_okay) begin
+      error($sformatf("read after an error write taken at edge %0d, after an OKAY write at %0d", after_error, after_okay));
+    end
+    if (data !== model.consts[2]) error($sformatf("CONST[2] reads %08h after a partial write, %08h expected", data, model.consts[2]));
+
+    // error responses held back by the master
+    strobe_write(16'h0044, rng_test.next(), 4'hF, 0, 7, response, taken, seen);
+    if (response !== RESP_SLVERR) error($sformatf("held write to 0044 answered %b", response));
+    strobe_read(16'h0240, 9, data, response, taken, seen);
+    if (response !== RESP_SLVERR || data !== '0) error($sformatf("held read of 0240 answered %b with %08h", response, data));
+    check_registers("after held responses");
+
+    // OKAY and error accesses back to back, in both orders
+    for (int first = 0; first < 5; first++) begin
+      for (int second = 0; second < 5; second++) begin
+        for (int order = 0; order < 3; order++) begin
+          access_of_kind(first, order, undefined);
+          access_of_kind(second, order, undefined);
+        end
+      end
+    end
+    check_registers("after back-to-back accesses");
+
+    // a write and a read offered in the same cycle
+    for (int pair = 0; pair < 6; pair++) begin
+      bit [15:0] write_address;
+      bit [15:0] read_address;
+      bit [3:0] write_strobe;
+      bit [1:0] write_answer;
+      int read_taken;
+      int read_seen;
+      write_address = (pair % 3 == 1) ? undefined[pair] : a_const(9);
+      write_strobe = (pair % 3 == 0) ? 4'(pair + 3) : 4'hF;
+      read_address = (pair < 3) ? a_const(9) : undefined[pair + 6];
+      data = rng_test.next();
+      fork
+        strobe_write(write_address, data, write_strobe, pair % 3, 0, write_answer, taken, seen);
+        strobe_read(read_address, 0, value, read_answer, read_taken, read_seen);
+      join
+      if (write_answer !== write_response(write_address, write_strobe)) error($sformatf("write of %04h with a read beside it answered %b", write_address, write_answer));
+      if (read_answer !== read_response(read_address)) error($sformatf("read of %04h with a write beside it answered %b", read_address, read_answer));
+      if (write_response(write_address, write_strobe) == RESP_OKAY) begin
+        note_write(write_address, data);
+      end else if (value !== register_value(read_address, mask)) begin
+        error($sformatf("read of %04h beside an error write returned %08h", read_address, value));
+      end
+    end
+    check_registers("after overlapping accesses");
+
+    // AXI4-Lite resets: the first access after each is judged alone
+    strobe_write(16'h0028, rng_test.next(), 4'hF, 0, -1, response, taken, seen);
+    if (response !== RESP_SLVERR) error("write to 0028 before a lite reset not answered SLVERR");
+    cut_by_lite_reset();
+    check_write(a_const(6), rng_test.next(), 4'hF, 0, 0, "first write after a lite reset cut an error write");
+    check_read(a_const(6), 0, "CONST[6] after a lite reset");
+
+    strobe_read(16'h0044, -1, data, response, taken, seen);
+    if (response !== RESP_SLVERR) error("read of 0044 before a lite reset not answered SLVERR");
+    cut_by_lite_reset();
+    check_read(A_REVISION, 0, "first read after a lite reset cut an error read");
+
+    // the response was seen, so the write is done
+    data = rng_test.next();
+    strobe_write(a_const(6), data, 4'hF, 0, -1, response, taken, seen);
+    if (response !== RESP_OKAY) error("write to CONST[6] before a lite reset not answered OKAY");
+    note_write(a_const(6), data);
+    cut_by_lite_reset();
+    check_read(16'h0140, 0, "first read after a lite reset cut an OKAY write");
+    check_read(a_const(6), 0, "CONST[6] after a lite reset cut its write response");
+
+    half_write(a_const(6), rng_test.next(), 4'h3, 1'b0);
+    cut_by_lite_reset();
+    check_write(a_const(6), rng_test.next(), 4'hF, 0, 0, "first write after a lite reset cut partial data");
+    half_write(16'h0240, rng_test.next(), 4'hF, 1'b1);
+    cut_by_lite_reset();
+    check_write(a_const(6), rng_test.next(), 4'hF, 1, 0, "first write after a lite reset cut an undefined address");
+    half_write(a_const(0), rng_test.next(), 4'hF, 1'b1);
+    cut_by_lite_reset();
+    check_write(16'h0240, rng_test.next(), 4'hF, 2, 0, "first write after a lite reset cut an OKAY address");
+    check_registers("after the lite resets");
+
+    // core resets: error writes across them and accesses in their first cycle
+    strobe_write(A_CTRL, 32'h1, 4'h1, 0, -1, response, taken, seen);
+    if (response !== RESP_SLVERR) error("partial write to CTRL before a core reset not answered SLVERR");
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    take_response(1'b1, RESP_SLVERR, "partial write to CTRL held into a core reset");
+    rst_n = 1'b1;
+    wait_core_reset_end_edge();
+    if (lite_clk !== 1'b1) @(posedge lite_clk);
+    check_write(A_CTRL, 32'h1, 4'hE, 0, 0, "partial write to CTRL in the first cycle after a core reset");
+    check_read(A_CTRL, 0, "CTRL after partial writes around a core reset");
+
+    core_reset_to_first_cycle(6);
+    check_read(A_REVISION, 0, "REVISION in the first cycle after a core reset");
+    core_reset_to_first_cycle(6);
+    check_read(16'h8000, 0, "read of 8000 in the first cycle after a core reset");
+    core_reset_to_first_cycle(6);
+    check_write(A_CTRL, 32'h0, 4'hF, 1, 0, "OKAY write in the first cycle after a core reset");
+
+    @(negedge clk);
+    rst_n = 1'b0;
+    fork
+      check_write(a_const(4), ~model.consts[4], 4'hB, 2, 0, "partial write as a core reset begins");
+      begin
+        repeat (6) @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    while (in_core_reset || !core_q2) @(posedge clk);
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (4) @(negedge clk);
+    fork
+      check_write(16'h0028, rng_test.next(), 4'hF, 0, 0, "write offered during a core reset");
+      check_read(16'h003C, 0, "read offered during a core reset");
+      begin
+        repeat (12) @(negedge clk);
+        rst_n = 1'b1;
+      end
+    join
+    while (in_core_reset || !core_q2) @(posedge clk);
+    check_read(A_REVISION, 1, "REVISION after the core resets");
+    check_registers("after the core resets");
+
+    // error writes under traffic leave the program, tables and counters alone
+    load_forwarding(0);
+    forwarding = workload_program(0);
+    foreach (forwarding[i]) put_bundle(i, forwarding[i]);
+    check_write(A_CTRL, 32'h1, 4'hF, 0, 0, "RUN");
+    for (int i = 0; i < 48; i++) send_forwarding(rng_test.range(0, 15));
+    for (int i = 0; i < 24; i++) begin
+      case (i % 6)
+        0: check_write(a_const(i % 16), rng_test.next(), 4'(i % 15), i % 3, 1, "partial CONST write under traffic");
+        1: check_write(a_dispatch(i % 16), rng_test.next(), 4'(14 - i % 15), i % 3, 1, "partial DISPATCH write under traffic");
+        2: check_write(A_CTRL, 32'h0, 4'(i % 15), i % 3, 1, "partial CTRL write under traffic");
+        3: check_write(a_code(i % 20, 3), rng_test.next(), 4'h7, i % 3, 1, "partial code write under traffic");
+        4: check_write(16'hC00C + 16'(16 * (i % 20)), rng_test.next(), 4'hF, i % 3, 1, "write above the code window under traffic");
+        default: check_read(undefined[i % undefined.size()], 1, "undefined read under traffic");
+      endcase
+      check_read(a_const(i % 16), 1, "CONST read under traffic");
+    end
+    wait_idle("after error writes under traffic");
+    check_registers("after traffic");
+  endtask
--- a/tb/ppe_tb_pkg.sv
+++ b/tb/ppe_tb_pkg.sv
@@ -81,7 +81,10 @@
   localparam bit [15:0] A_HASH_SEED = 16'h0040;
 
   // metal revision that REVISION must read
-  localparam logic [3:0] METAL_REVISION = 4'd0;
+  localparam logic [3:0] METAL_REVISION = 4'd1;
+
+  // engine count that STATUS.ENGINES must read
+  localparam int TILE_ENGINES = 1;
 
   function automatic bit [15:0] a_dispatch(int k);
     return 16'h0100 + 16'(4 * k);
--- a/tb/ppe_tile_tb.sv
+++ b/tb/ppe_tile_tb.sv
@@ -752,6 +752,9 @@
   int pending_ar = 0;
   longint aw_accept_edge = 0;
   longint ar_accept_edge = 0;
+  bit [15:0] aw_accept_address = '0;
+  bit [3:0] w_accept_strobe = '0;
+  bit [15:0] ar_accept_address = '0;
   bit b_wait = 0;
   bit [1:0] b_last = '0;
   bit r_wait = 0;
@@ -801,7 +804,9 @@
         if (b_wait && (s_axil_bvalid !== 1'b1 || s_axil_bresp !== b_last)) error("write response changed before it was taken");
         if (s_axil_bvalid === 1'b1) begin
           if (!b_wait && (pending_aw == 0 || pending_w == 0)) error("write response with no write accepted");
-          if (s_axil_bresp !== 2'b00) error($sformatf("bresp %0d, OKAY expected", s_axil_bresp));
+          if (s_axil_bresp !== write_response(aw_accept_address, w_accept_strobe)) begin
+            error($sformatf("bresp %0d at %04h with strobes %b", s_axil_bresp, aw_accept_address, w_accept_strobe));
+          end
           if (s_axil_bready && pending_aw > 0 && pending_w > 0) begin
             pending_aw--;
             pending_w--;
@@ -812,7 +817,7 @@
         if (s_axil_rvalid === 1'b1) begin
           if (!r_wait && pending_ar == 0) error("read response with no read accepted");
           if (!r_wait) take_read_counts();
-          if (s_axil_rresp !== 2'b00) error($sformatf("rresp %0d, OKAY expected", s_axil_rresp));
+          if (s_axil_rresp !== read_response(ar_accept_address)) error($sformatf("rresp %0d at %04h", s_axil_rresp, ar_accept_address));
           if ($isunknown(s_axil_rdata)) error("rdata unknown");
           if (s_axil_rready && pending_ar > 0) begin
             pending_ar--;
@@ -826,11 +831,16 @@
         if (s_axil_awvalid && s_axil_awready === 1'b1) begin
           pending_aw++;
           aw_accept_edge = lite_cycle;
+          aw_accept_address = s_axil_awaddr;
+        end
+        if (s_axil_wvalid && s_axil_wready === 1'b1) begin
+          pending_w++;
+          w_accept_strobe = s_axil_wstrb;
         end
-        if (s_axil_wvalid && s_axil_wready === 1'b1) pending_w++;
         if (s_axil_arvalid && s_axil_arready === 1'b1) begin
           pending_ar++;
           ar_accept_edge = lite_cycle;
+          ar_accept_address = s_axil_araddr;
         end
       end
     end
@@ -859,7 +869,7 @@
     @(negedge clk);
     s_axil_awaddr = address;
     s_axil_wdata = data;
-    s_axil_wstrb = 4'(rng_lite.next());
+    s_axil_wstrb = master_strobe(4'(rng_lite.next()));
     s_axil_awvalid = (order != 2);
     s_axil_wvalid = (order != 1);
     address_done = 0;
@@ -1117,6 +1127,7 @@
     reg_read(A_STATUS, data);
     engines = int'(data[1:0]);
     if (engines < 1 || engines > 3) error($sformatf("STATUS.ENGINES reads %0d", engines));
+    check_engine_count(engines);
     if (engines < 1) engines = 1;
     if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers after reset", data[14:8]));
     if (data[16] !== 1'b1) error("STATUS.QUIET is 0 right after the core reset");
@@ -1146,6 +1157,7 @@
     if (data[14:8] !== 7'd0) error($sformatf("STATUS reads %0d headers in the idle tile", data[14:8]));
     if (!in_quiet() && data[16] !== 1'b0) error("STATUS.QUIET is 1 after the quiet period");
     if (data[1:0] !== 2'(engines)) error($sformatf("STATUS.ENGINES changed to %0d", data[1:0]));
+    check_engine_count(int'(data[1:0]));
     if (expected.size() != 0) error($sformatf("%0d headers never sent", expected.size()));
     if (late.size() != 0) error($sformatf("header %0d sent, but its last lookup never requested", late[0].number));
     if (errors == 0 && headers_out == 0 && test_name != "lite_reset") error("no header went through");
@@ -1160,6 +1172,7 @@
   endtask
 
   `include "ppe_tile_tests.svh"
+  `include "ppe_axil_error_tests.svh"
 
   initial begin
     void'($value$plusargs("test=%s", test_name));
@@ -1176,13 +1189,25 @@
       "uneven": test_uneven();
       "random": test_random();
       "conflict": test_conflict();
-      "axil": test_axil();
+      "axil": begin
+        test_axil();
+        // layer sets with error responses go on with them, from both resets
+        if (error_responses()) begin
+          wait_idle("before the error responses");
+          @(negedge clk);
+          answer_before_reset();
+          rst_n = 1'b0;
+          lite_rst_n = 1'b0;
+          test_axil_errors();
+        end
+      end
       "core_reset": test_core_reset();
       "lite_reset": test_lite_reset();
       "first_access": test_first_access();
       "hazards": test_hazards();
       "egress_full": test_egress_full();
       "framing": test_framing();
+      "axil_errors": test_axil_errors();
       default: error($sformatf("unknown test %s", test_name));
     endcase
     finish_test();
