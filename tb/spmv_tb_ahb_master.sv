// AHB-Lite master and bus model

`timescale 1ns/1ps

module spmv_tb_ahb_master (
  input  logic        hclk,
  input  logic        hresetn,
  output logic        hsel,
  output logic [11:0] haddr,
  output logic [1:0]  htrans,
  output logic        hwrite,
  output logic [2:0]  hsize,
  output logic [2:0]  hburst,
  output logic [3:0]  hprot,
  output logic        hmastlock,
  output logic [31:0] hwdata,
  output logic        hready,
  input  logic        hreadyout,
  input  logic [31:0] hrdata,
  input  logic        hresp
);

  import spmv_tb_pkg::*;

  localparam int SLOTS = 512;

  // bus owner of the data phase
  localparam int OWNER_NONE = 0;
  localparam int OWNER_DUT = 1;
  localparam int OWNER_OTHER = 2;

  // hready is the slave's own hreadyout, or the shared bus's
  bit shared_bus = 0;
  int owner = OWNER_NONE;
  int other_left = 0;

  // transfer list
  logic        list_sel [SLOTS];
  logic [1:0]  list_trans [SLOTS];
  logic        list_write [SLOTS];
  logic [2:0]  list_size [SLOTS];
  logic [11:0] list_addr [SLOTS];
  logic [31:0] list_wdata [SLOTS];
  logic        list_error [SLOTS];
  logic        list_check [SLOTS];
  logic [31:0] list_rdata [SLOTS];
  int          list_max_waits [SLOTS];
  int          list_other_waits [SLOTS];
  int          count = 0;

  // results
  logic [31:0] result_rdata [SLOTS];
  logic        result_resp [SLOTS];
  int          result_waits [SLOTS];
  realtime     result_time [SLOTS];
  bit          aborted = 0;
  bit          timed_out = 0;
  bit          running = 0;
  int          transfers_done = 0;

  logic [31:0] random_state = 32'h77;
  realtime drive_delay = 0.1;

  assign hready = !shared_bus ? hreadyout
                : (owner == OWNER_DUT) ? hreadyout
                : (owner == OWNER_OTHER) ? (other_left == 0)
                : 1'b1;

  initial begin
    hsel = 1'b0;
    haddr = '0;
    htrans = HTRANS_IDLE;
    hwrite = 1'b0;
    hsize = 3'd2;
    hburst = '0;
    hprot = 4'b0011;
    hmastlock = 1'b0;
    hwdata = '0;
  end

  function automatic void seed(input int value);
    random_state = 32'(value) * 32'hC2B2_AE35 ^ 32'h00AB_0000;
    if (random_state == 0) begin
      random_state = 32'h1;
    end
  endfunction

  // add one transfer to the list
  function automatic void push(input logic sel, input logic [1:0] trans, input logic write,
                               input logic [2:0] size, input logic [11:0] addr, input logic [31:0] wdata,
                               input logic expect_error, input logic check_read, input logic [31:0] expect_rdata,
                               input int max_waits, input int other_waits);
    if (count >= SLOTS) begin
      fail("AHB transfer list full");
      return;
    end
    list_sel[count] = sel;
    list_trans[count] = trans;
    list_write[count] = write;
    list_size[count] = size;
    list_addr[count] = addr;
    list_wdata[count] = wdata;
    list_error[count] = expect_error;
    list_check[count] = check_read;
    list_rdata[count] = expect_rdata;
    list_max_waits[count] = max_waits;
    list_other_waits[count] = other_waits;
    count++;
  endfunction

  function automatic string describe(input int index);
    return $sformatf("AHB transfer %0d (hsel %b htrans %b hwrite %b hsize %0d haddr %03h hwdata %08h)",
                     index, list_sel[index], list_trans[index], list_write[index], list_size[index],
                     list_addr[index], list_wdata[index]);
  endfunction

  // present an address phase, or IDLE past the end of the list
  function automatic void drive_address(input int index);
    hburst = 3'(random_below(random_state, 8));
    hprot = 4'(random_below(random_state, 16));
    hmastlock = 1'(random_below(random_state, 4) == 0);
    if (index < count) begin
      hsel = list_sel[index];
      htrans = list_trans[index];
      hwrite = list_write[index];
      hsize = list_size[index];
      haddr = list_addr[index];
    end else begin
      hsel = 1'b0;
      htrans = HTRANS_IDLE;
      hwrite = 1'(random_below(random_state, 2));
      haddr = 12'(random_below(random_state, 4096));
      hsize = 3'd2;
    end
  endfunction

  // drive the data phase of a transfer
  function automatic void drive_data(input int index);
    if (index >= 0 && list_write[index]) begin
      hwdata = list_wdata[index];
    end else begin
      hwdata = random_step(random_state);
    end
    if (index < 0) begin
      owner = OWNER_NONE;
    end else if (list_sel[index]) begin
      owner = OWNER_DUT;
    end else if (list_trans[index][1]) begin
      owner = OWNER_OTHER;
      other_left = list_other_waits[index];
    end else begin
      owner = OWNER_NONE;
    end
  endfunction

  // judge a completed data phase
  function automatic void complete(input int index, input int waits, input bit error_before);
    result_rdata[index] = hrdata;
    result_resp[index] = hresp;
    result_waits[index] = waits;
    result_time[index] = $realtime;
    transfers_done++;
    if (!list_sel[index]) begin
      return;
    end
    if (!list_trans[index][1]) begin
      if (hresp !== 1'b0 || waits != 0) begin
        fail($sformatf("%s: IDLE or BUSY gave hresp %b after %0d wait states", describe(index), hresp, waits));
      end
    end else if (list_error[index]) begin
      if (hresp !== 1'b1 || !error_before) begin
        fail($sformatf("%s: expected the two-cycle ERROR response, got hresp %b after %0d wait states",
                       describe(index), hresp, waits));
      end
    end else begin
      if (hresp !== 1'b0) begin
        fail($sformatf("%s: hresp %b, expected OKAY", describe(index), hresp));
      end
      if (list_max_waits[index] >= 0 && waits > list_max_waits[index]) begin
        fail($sformatf("%s: %0d wait states, at most %0d allowed", describe(index), waits, list_max_waits[index]));
      end
      if (list_check[index] && !list_write[index] && hrdata !== list_rdata[index]) begin
        fail($sformatf("%s: hrdata %08h, expected %08h", describe(index), hrdata, list_rdata[index]));
      end
    end
  endfunction

  // run the list as back-to-back pipelined transfers, in one process for every caller
  int requests = 0;
  int completions = 0;
  bit request_immediate = 0;
  event request_event;
  event done_event;

  always begin
    int address;
    int data;
    int waits;
    bit error_before;
    while (requests <= completions) begin
      @(request_event);
    end
    running = 1;
    aborted = 0;
    if (!request_immediate) begin
      @(posedge hclk);
      #(drive_delay);
    end
    address = 0;
    data = -1;
    waits = 0;
    error_before = 0;
    drive_address(address);
    drive_data(data);
    while (count > 0) begin
      @(posedge hclk);
      if (hresetn !== 1'b1) begin
        aborted = 1;
        break;
      end
      if (hready === 1'b1) begin
        if (data >= 0) begin
          complete(data, waits, error_before);
        end
        if (address < count) begin
          data = address;
          address++;
        end else begin
          data = -1;
        end
        waits = 0;
        error_before = 0;
        #(drive_delay);
        drive_address(address);
        drive_data(data);
        if (data < 0 && address >= count) begin
          break;
        end
      end else begin
        if (data >= 0) begin
          waits++;
          if (list_sel[data] && !list_error[data] && hresp !== 1'b0) begin
            fail($sformatf("%s: hresp %b in a wait state", describe(data), hresp));
          end
          error_before = hresp === 1'b1;
          if (waits > 2000) begin
            fail($sformatf("%s: no response after 2000 wait states", describe(data)));
            aborted = 1;
            timed_out = 1;
            break;
          end
        end
        #(drive_delay);
        if (owner == OWNER_OTHER && other_left > 0) begin
          other_left--;
        end
      end
    end
    if (aborted) begin
      #(drive_delay);
    end
    drive_address(count);
    drive_data(-1);
    count = 0;
    running = 0;
    completions++;
    ->done_event;
  end

  // callers start at an hclk edge plus the drive delay when immediate is set
  task automatic execute(input bit immediate = 0);
    int ticket;
    request_immediate = immediate;
    requests++;
    ticket = requests;
    ->request_event;
    while (completions < ticket) begin
      @(done_event);
    end
  endtask

  // drop the list at a fabric reset
  always @(negedge hresetn) begin
    owner = OWNER_NONE;
    other_left = 0;
  end

  task automatic write(input logic [11:0] addr, input logic [31:0] data, input int max_waits = -1);
    push(1'b1, HTRANS_NONSEQ, 1'b1, 3'd2, addr, data, 1'b0, 1'b0, 32'h0, max_waits, 0);
    execute();
  endtask

  task automatic read(input logic [11:0] addr, output logic [31:0] data);
    push(1'b1, HTRANS_NONSEQ, 1'b0, 3'd2, addr, 32'h0, 1'b0, 1'b0, 32'h0, -1, 0);
    execute();
    data = result_rdata[0];
  endtask

  task automatic read_check(input logic [11:0] addr, input logic [31:0] expected, input logic [31:0] mask,
                            input string name);
    logic [31:0] value;
    read(addr, value);
    if (!aborted && (value & mask) !== (expected & mask)) begin
      fail($sformatf("%s read %08h, expected %08h", name, value, expected));
    end
  endtask

endmodule
