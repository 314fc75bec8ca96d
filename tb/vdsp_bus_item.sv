`timescale 1ns/1ps

class vdsp_bus_item;
  typedef enum int {WRITE, READ, IDLE, OTHER} kind_t;
  typedef enum int {OKAY_ONLY, ERROR_ONLY, EITHER} expect_t;

  kind_t       kind;
  logic [31:0] addr;
  logic [31:0] data;                  // write data or read result
  int          size;
  int          idle_before;           // idle cycles before the address phase
  bit          check;                 // compare read data
  logic [31:0] expect_data;
  logic [31:0] mask;
  bit          no_wait;               // data phase must take one cycle
  int          other_wait;            // wait states of the other slave
  bit          cancel_on_error;       // turn the address phase to IDLE in an ERROR's second cycle
  bit          cancelled;
  bit          reach_check;           // a later OKAY read must show that the write reached the core
  bit          reached;
  bit          reset_before_read;     // a reset came before any later OKAY read

  expect_t     expect_resp;
  bit          resp_error;
  bit          error_first;
  bit          done;
  bit          aborted;
  int          wait_cycles;
  realtime     address_time;
  realtime     done_time;
  string       tag;

  function new(kind_t kind, logic [31:0] addr, logic [31:0] data);
    this.kind = kind;
    this.addr = addr;
    this.data = data;
    size = 2;
    idle_before = 0;
    check = 0;
    expect_data = '0;
    mask = '1;
    no_wait = 0;
    other_wait = 0;
    cancel_on_error = 0;
    cancelled = 0;
    reach_check = 0;
    reached = 0;
    reset_before_read = 0;
    expect_resp = EITHER;
    resp_error = 0;
    error_first = 0;
    done = 0;
    aborted = 0;
    wait_cycles = 0;
    address_time = 0;
    done_time = 0;
    tag = "";
  endfunction

  // Only an aligned word at a mapped offset is served.
  function bit refused();
    return (kind == WRITE || kind == READ) && (size != 2 || addr[1:0] != 2'b00 || unmapped());
  endfunction

  // Offsets 0x010 to 0x3FC of every 2 kB window
  function bit unmapped();
    return !addr[10] && addr[9:4] != 6'd0;
  endfunction
endclass
