// One register access on the ring
class clc_ring_access;

  bit        write;
  bit [11:0] address;
  bit [31:0] data;
  bit [7:0]  tag;
  bit        sent;
  bit        done;
  bit        dropped;
  bit [1:0]  status;
  bit [31:0] read_data;
  int        retries;
  longint    taken_edge;

  // Expected response
  bit        check_status;
  bit [1:0]  expected_status;
  bit        check_data;
  bit [31:0] expected_data;
  string     where;

  // Model updated by an answered write
  clc_reference_model model;

  function new(bit write, bit [11:0] address, bit [31:0] data);
    this.write = write;
    this.address = address;
    this.data = write ? data : 32'h0;
    tag = 8'h00;
    sent = 0;
    done = 0;
    dropped = 0;
    status = RING_OK;
    read_data = 32'h0;
    retries = 0;
    taken_edge = 0;
    check_status = 0;
    expected_status = RING_OK;
    check_data = 0;
    expected_data = 32'h0;
    where = "ring";
    model = null;
  endfunction

  function bit finished();
    return done || dropped;
  endfunction

  function string describe();
    return $sformatf("%s of register %03h tag %02h", write ? "write" : "read", address, tag);
  endfunction

  // Judge the response
  function void judge();
    if (check_status && status != expected_status)
      bench_error($sformatf("%s: %s answered status %0d, expected %0d", where, describe(), status, expected_status));
    else if (check_data && status == RING_OK && !write && read_data != expected_data)
      bench_error($sformatf("%s: %s read %0d (%08h), expected %0d (%08h)", where, describe(), read_data, read_data,
                            expected_data, expected_data));
    if (model != null && write && status == RING_OK) model.register_write(address, data);
  endfunction

endclass
