// AHB-Lite manager on hclk with a model of the register map
`timescale 1ns/1ps

module rt_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,

  output logic        hsel,
  output logic [7:0]  haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import rt_tb_pkg::*;

  localparam int CTRL = 'h00;
  localparam int ROOT = 'h04;
  localparam int STATUS = 'h08;
  localparam int CLEAR = 'h0c;

  // knobs
  bit  poll_enable = 1'b0;
  int  other_wait_percent = 0;
  int  other_percent = 0;
  bit  drive_in_reset = 1'b0;

  // transfer queue
  int        q_ticket [$];
  bit        q_write [$];
  bit [7:0]  q_addr [$];
  bit [2:0]  q_size [$];
  bit [31:0] q_wdata [$];
  bit        q_other [$];

  int        next_ticket = 0;
  bit [31:0] result_data [int];
  bit        result_resp [int];
  bit        result_done [int];
  // hclk edges that took a transfer's address phase and completed its data phase
  realtime   address_at [int];
  realtime   done_at [int];

  // address and data phases
  bit        ap_valid = 1'b0;
  int        ap_ticket;
  bit        ap_write;
  bit [7:0]  ap_addr;
  bit [2:0]  ap_size;
  bit [31:0] ap_wdata;
  bit        ap_other;
  bit        dp_valid = 1'b0;
  int        dp_ticket;
  bit        dp_write;
  bit [7:0]  dp_addr;
  bit [2:0]  dp_size;
  bit [31:0] dp_wdata;
  bit        dp_other;
  bit        other_ready = 1'b1;
  bit        error_first = 1'b0;
  int        poll_index = 0;
  bit        poll_ticket [int];

  // register model
  bit [31:0] ctrl_model = '0;
  bit [31:0] root_model = '0;
  bit        root_known = 1'b0;
  bit        state_seen [8];
  bit [2:0]  last_state = 3'd0;
  bit [31:0] last_status = '0;
  int        transfers = 0;
  int        errors_seen = 0;

  // hready is the data-phase subordinate's ready, switched by registered selects
  logic mux_dut = 1'b0;
  logic other_ready_out = 1'b1;
  assign hready = mux_dut ? hreadyout : other_ready_out;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = 2'b00;
    hwrite = 1'b0;
    hsize = 3'd2;
    hwdata = '0;
  end

  function automatic bit valid_access(bit [7:0] addr, bit [2:0] size);
    return size == 3'd2 && addr[1:0] == 2'b00 && addr <= 8'h28;
  endfunction

  function automatic int post(bit write, int addr, bit [31:0] data, int size = 2, bit other = 1'b0);
    int t = next_ticket++;
    q_ticket.push_back(t);
    q_write.push_back(write);
    q_addr.push_back(8'(addr));
    q_size.push_back(3'(size));
    q_wdata.push_back(data);
    q_other.push_back(other);
    result_done[t] = 1'b0;
    return t;
  endfunction

  task automatic wait_ticket(int t);
    while (!result_done[t]) @(posedge hclk);
  endtask

  task automatic write(int addr, bit [31:0] data);
    int t = post(1'b1, addr, data);
    wait_ticket(t);
    if (result_resp[t] !== 1'b0 && valid_access(8'(addr), 3'd2)) fail($sformatf("AHB write of %02h got an error response", addr));
  endtask

  task automatic read(int addr, output bit [31:0] data);
    int t = post(1'b0, addr, 32'h0);
    wait_ticket(t);
    data = result_data[t];
  endtask

  task automatic wait_idle();
    while (q_ticket.size() > 0 || ap_valid || dp_valid) @(posedge hclk);
  endtask

  // checks of one finished transfer against the register map
  function automatic void finish(bit resp, bit [31:0] rdata);
    bit valid = valid_access(dp_addr, dp_size);
    transfers++;
    if (resp) errors_seen++;
    if (!valid && !resp) fail($sformatf("AHB %s of %02h size %0d should get an error response",
                                        dp_write ? "write" : "read", dp_addr, dp_size));
    if (valid && resp) fail($sformatf("AHB %s of %02h got an error response", dp_write ? "write" : "read", dp_addr));
    if (valid && dp_write) begin
      if (dp_addr == CTRL) ctrl_model = dp_wdata & 32'h0000_ff03;
      if (dp_addr == ROOT) begin
        root_model = dp_wdata & 32'hffff_ffc0;
        root_known = 1'b1;
      end
    end
    if (valid && !dp_write) begin
      if ($isunknown(rdata)) fail($sformatf("AHB read of %02h returned unknown bits %h", dp_addr, rdata));
      case (dp_addr)
        CTRL: if (rdata !== ctrl_model) fail($sformatf("CTRL reads %08h, expected %08h", rdata, ctrl_model));
        ROOT: if (root_known && rdata !== root_model) fail($sformatf("ROOT reads %08h, expected %08h", rdata, root_model));
        CLEAR: if (rdata !== 32'h0) fail($sformatf("CLEAR reads %08h, expected 0", rdata));
        STATUS: begin
          if (rdata[31:16] != 16'h0) fail($sformatf("STATUS reads %08h: bits 31:16 set", rdata));
          if (rdata[2:0] == 3'd7) fail($sformatf("STATUS reads %08h: power state 7", rdata));
          state_seen[rdata[2:0]] = 1'b1;
          last_state = rdata[2:0];
          last_status = rdata;
        end
        default: ;
      endcase
    end
  endfunction

  always @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ctrl_model = '0;
      root_model = '0;
      root_known = 1'b0;
      other_ready = 1'b1;
      error_first = 1'b0;
      if (!drive_in_reset) begin
        ap_valid = 1'b0;
        dp_valid = 1'b0;
        hsel <= 1'b0;
        htrans <= 2'b00;
      end
      mux_dut <= 1'b0;
      other_ready_out <= 1'b1;
    end else begin
      // response rules: no wait states, and an error takes two cycles
      if (dp_valid && !dp_other) begin
        if ($isunknown({hreadyout, hresp})) fail("hreadyout or hresp unknown");
        if (hreadyout === 1'b0 && hresp !== 1'b1) fail("register block inserted a wait state");
        if (hreadyout === 1'b1 && hresp === 1'b1 && !error_first) fail("one-cycle error response");
        if (hreadyout === 1'b1 && hresp === 1'b0 && error_first) fail("error response not completed");
        error_first = (hreadyout === 1'b0 && hresp === 1'b1);
      end else if (hresp === 1'b1) begin
        fail("hresp high without a transfer in its data phase");
      end

      if (hready) begin
        if (dp_valid) begin
          if (!dp_other) finish(hresp, hrdata);
          result_data[dp_ticket] = hrdata;
          result_resp[dp_ticket] = dp_other ? 1'b0 : hresp;
          result_done[dp_ticket] = 1'b1;
          done_at[dp_ticket] = $realtime;
          if (poll_ticket.exists(dp_ticket)) begin
            poll_ticket.delete(dp_ticket);
            result_data.delete(dp_ticket);
            result_resp.delete(dp_ticket);
            result_done.delete(dp_ticket);
            address_at.delete(dp_ticket);
            done_at.delete(dp_ticket);
          end
        end
        if (ap_valid) address_at[ap_ticket] = $realtime;
        dp_valid = ap_valid;
        dp_ticket = ap_ticket;
        dp_write = ap_write;
        dp_addr = ap_addr;
        dp_size = ap_size;
        dp_wdata = ap_wdata;
        dp_other = ap_other;
        hwdata <= ap_write ? ap_wdata : 32'($urandom);

        if (q_ticket.size() == 0 && poll_enable) begin
          automatic bit [7:0] addresses [6] = '{8'h08, 8'h10, 8'h00, 8'h18, 8'h04, 8'h24};
          automatic int t = post(1'b0, addresses[poll_index % 6], 32'h0);
          poll_ticket[t] = 1'b1;
          poll_index++;
        end
        if (q_ticket.size() > 0) begin
          ap_valid = 1'b1;
          ap_ticket = q_ticket.pop_front();
          ap_write = q_write.pop_front();
          ap_addr = q_addr.pop_front();
          ap_size = q_size.pop_front();
          ap_wdata = q_wdata.pop_front();
          ap_other = q_other.pop_front();
          hsel <= !ap_other;
          haddr <= ap_addr;
          htrans <= 2'b10;
          hwrite <= ap_write;
          hsize <= ap_size;
        end else begin
          ap_valid = 1'b0;
          hsel <= (($urandom % 4) == 0);
          haddr <= 8'($urandom);
          htrans <= 2'b00;
          hwrite <= 1'($urandom);
          hsize <= 3'd2;
        end
        // The other subordinate may hold hready low only in its own data phase; a wait
        // state drawn for an address phase would stall an idle bus for good.
        other_ready = !(dp_valid && dp_other && ($urandom % 100) < other_wait_percent);
      end else if (dp_other) begin
        other_ready = (($urandom % 100) >= other_wait_percent);
      end
      mux_dut <= dp_valid && !dp_other;
      other_ready_out <= other_ready;
    end
  end

  // a transfer to another subordinate on the same bus, which the register block must ignore
  function automatic int post_other(bit write, int addr, bit [31:0] data);
    return post(write, addr, data, 2, 1'b1);
  endfunction

endmodule
