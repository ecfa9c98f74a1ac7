-- Ring node and register bridge

const
  WRITE_DATA: 1;
  RESET_VALUE: 0;

type
  Value: 0..1;
  Tag: 0..1;
  Access: enum { READ, WRITE };
  Address: enum { LISTED, UNLISTED };
  Status: enum { STATUS_OK, STATUS_ERROR, STATUS_RETRY };

  -- incoming slot as seen by this node
  Slot: enum { IDLE, OTHER, REQUEST };

  OpenState: enum { NO_REQUEST, SERVING, RESPONSE_READY };
  Handshake: enum { HANDSHAKE_IDLE, WAIT_ACK, WAIT_RELEASE };
  CoreState: enum { CORE_IDLE, CORE_ACCESS, CORE_ACK };
  GhostState: enum { NOTHING_OPEN, OPEN, DROPPED };

  Request: record
    access: Access;
    address: Address;
    tag: Tag;
    id: boolean;
  end;

  RingSide: record
    in_reset: boolean;
    reset_hold: 0..2;
    open: OpenState;
    request: Request;
    status: Status;
    data: Value;
    handshake: Handshake;
    req: boolean;
    ack_meta: boolean;
    ack_sync: boolean;
  end;

  CoreSide: record
    in_reset: boolean;
    state: CoreState;
    req_meta: boolean;
    req_sync: boolean;
    access: Access;
    address: Address;
    ack: boolean;
    ack_status: Status;
    ack_data: Value;
  end;

  Registers: record
    in_reset: boolean;
    stage: 0..2;
    access: Access;
    address: Address;
    value: Value;
  end;

  -- what the requester and the register have seen of the open request
  Ghost: record
    state: GhostState;
    request: Request;
    served: boolean;
    applied: boolean;
    read_value: Value;
    met_reset: boolean;
  end;

var
  core_reset_pin: boolean;
  ring_reset_pin: boolean;
  resets_stopped: boolean;
  next_id: boolean;
  ring: RingSide;
  core: CoreSide;
  registers: Registers;
  ghost: Ghost;

-- Ring side

procedure clear_ring();
begin
  ring.open := NO_REQUEST;
  undefine ring.request;
  undefine ring.status;
  undefine ring.data;
  ring.handshake := HANDSHAKE_IDLE;
  ring.req := false;
  ring.ack_meta := false;
  ring.ack_sync := false;
end;

procedure send_response();
begin
  assert ghost.state = OPEN "response without an open request";
  assert ring.request = ghost.request "response does not match its request";
  assert ring.status != STATUS_RETRY "bridge answered RETRY";

  -- check the effect against the status
  if ghost.request.access = WRITE then
    if ring.status = STATUS_OK then
      assert ghost.applied "write answered OK did not take effect";
    else
      assert !ghost.applied "write answered ERROR took effect";
    end;
  elsif ring.status = STATUS_OK then
    assert ghost.served "read answered OK was not served";
    assert ring.data = ghost.read_value "read answered OK returned the wrong value";
  end;

  cover "write answered OK" ghost.request.access = WRITE & ring.status = STATUS_OK;
  cover "write answered ERROR" ghost.request.access = WRITE & ring.status = STATUS_ERROR;
  cover "read answered OK" ghost.request.access = READ & ring.status = STATUS_OK;
  cover "read answered ERROR" ghost.request.access = READ & ring.status = STATUS_ERROR;

  ghost.state := NOTHING_OPEN;
  undefine ghost.request;
  undefine ghost.served;
  undefine ghost.applied;
  undefine ghost.read_value;
  undefine ghost.met_reset;
end;

procedure take_request(access: Access; address: Address; tag: Tag);
begin
  assert ghost.state != OPEN "open request lost";
  ring.open := SERVING;
  ring.request.access := access;
  ring.request.address := address;
  ring.request.tag := tag;
  ring.request.id := next_id;
  undefine ring.status;
  undefine ring.data;
  next_id := !next_id;

  ghost.state := OPEN;
  ghost.request := ring.request;
  ghost.served := false;
  ghost.applied := false;
  undefine ghost.read_value;
  ghost.met_reset := false;
end;

ruleset slot: Slot; access: Access; address: Address; tag: Tag; sample: boolean do
  rule "ring clock"
    slot = REQUEST | (access = READ & address = LISTED & tag = 0)
  ==>
  var
    ack_seen: boolean;
    was_ready: boolean;
    sent_response: boolean;
  begin
    -- hold the ring side in reset for two edges after the pin
    -- The core side enters the ring reset first, because two clk edges are
    -- far shorter than two ring_clk edges.
    if (ring_reset_pin & core.in_reset) | ring.reset_hold != 0 then
      if !ring.in_reset & ghost.state = OPEN then
        cover "ring reset drops a write that took effect"
          ghost.request.access = WRITE & ghost.applied;
        ghost.state := DROPPED;
      end;
      ring.in_reset := true;
      ring.reset_hold := ring_reset_pin ? 2 : ring.reset_hold - 1;
      clear_ring();
      return;
    end;
    ring.in_reset := false;

    -- pass acknowledge through the synchronizer
    ack_seen := ring.ack_sync;
    ring.ack_sync := ring.ack_meta;
    if sample then
      ring.ack_meta := core.ack;
    end;

    -- four-phase handshake
    switch ring.handshake
      case HANDSHAKE_IDLE:
        assert !ack_seen "acknowledge without a request";
        if ring.open = SERVING then
          ring.req := true;
          ring.handshake := WAIT_ACK;
        end;
      case WAIT_ACK:
        if ack_seen then
          assert core.ack "acknowledge data sampled after acknowledge fell";
          ring.status := core.ack_status;
          ring.data := core.ack_data;
          ring.open := RESPONSE_READY;
          ring.req := false;
          ring.handshake := WAIT_RELEASE;
        end;
      case WAIT_RELEASE:
        if !ack_seen then
          ring.handshake := HANDSHAKE_IDLE;
        end;
    end;

    -- serve the slot
    was_ready := ring.open = RESPONSE_READY;
    sent_response := false;
    switch slot
      case IDLE:
        if ring.open = RESPONSE_READY then
          send_response();
          sent_response := true;
          ring.open := NO_REQUEST;
          undefine ring.request;
          undefine ring.status;
          undefine ring.data;
        end;
      case REQUEST:
        if ring.open = NO_REQUEST then
          take_request(access, address, tag);
        elsif ring.open = RESPONSE_READY then
          cover "response leaves in the slot of the next request" true;
          send_response();
          sent_response := true;
          take_request(access, address, tag);
        else
          -- the same flit goes on as a RETRY response
          cover "request answered RETRY" true;
        end;
      case OTHER:
    end;
    assert !was_ready | slot = OTHER | sent_response "waiting response blocked by an arriving slot";
  end;
end;

-- Core side and registers

ruleset sample: boolean; sample_reset: boolean; complete: boolean do
  rule "core clock"
  var
    req_seen: boolean;
    done: boolean;
    refused: boolean;
  begin
    if sample_reset then
      core.in_reset := ring_reset_pin;
    end;
    registers.in_reset := core_reset_pin;

    -- note a core reset that reaches an access in service
    if ghost.state = OPEN & core.state = CORE_ACCESS & registers.in_reset then
      ghost.met_reset := true;
    end;

    -- registers on the core reset
    done := false;
    refused := false;
    if registers.in_reset then
      registers.stage := 0;
      undefine registers.access;
      undefine registers.address;
      registers.value := RESET_VALUE;
    elsif registers.stage != 0 then
      if complete | registers.stage = 2 then
        if registers.access = WRITE & registers.address = LISTED then
          registers.value := WRITE_DATA;
        end;
        done := true;
        refused := registers.address = UNLISTED;
        registers.stage := 0;
        undefine registers.access;
        undefine registers.address;
      else
        registers.stage := 2;
      end;
    end;

    -- bridge core side on the ring reset
    if core.in_reset then
      core.state := CORE_IDLE;
      core.req_meta := false;
      core.req_sync := false;
      undefine core.access;
      undefine core.address;
      core.ack := false;
      undefine core.ack_status;
      undefine core.ack_data;
      return;
    end;

    -- pass request through the synchronizer
    req_seen := core.req_sync;
    core.req_sync := core.req_meta;
    if sample then
      core.req_meta := ring.req;
    end;

    switch core.state
      case CORE_IDLE:
        if req_seen then
          if ghost.state = OPEN then
            assert ring.request = ghost.request & !ghost.served "request served twice";
            ghost.served := true;
          end;
          assert ghost.state != NOTHING_OPEN "request served that was never taken";
          assert ring.req "request fields sampled after request fell";
          core.access := ring.request.access;
          core.address := ring.request.address;

          -- answer ERROR while the core is in reset
          if registers.in_reset then
            cover "access meets the core in reset" true;
            core.ack := true;
            core.ack_status := STATUS_ERROR;
            core.ack_data := 0;
            core.state := CORE_ACK;
          else
            registers.stage := 1;
            registers.access := core.access;
            registers.address := core.address;
            core.state := CORE_ACCESS;
          end;
        end;

      case CORE_ACCESS:
        assert req_seen "request withdrawn before acknowledge";

        -- The registers drop an access when the core reset reaches them, and
        -- never answer it, so the bridge gives up and answers ERROR.
        if registers.in_reset then
          cover "core reset during an access" true;
          core.ack := true;
          core.ack_status := STATUS_ERROR;
          core.ack_data := 0;
          core.state := CORE_ACK;
        elsif done & refused then
          cover "unlisted register answered ERROR" true;
          core.ack := true;
          core.ack_status := STATUS_ERROR;
          core.ack_data := 0;
          core.state := CORE_ACK;
        elsif done then
          if ghost.state = OPEN then
            if core.access = WRITE then
              assert !ghost.met_reset "write acted after a core reset that it met";
              ghost.applied := true;
            else
              ghost.read_value := registers.value;
            end;
          end;
          core.ack := true;
          core.ack_status := STATUS_OK;
          core.ack_data := (core.access = READ) ? registers.value : 0;
          core.state := CORE_ACK;
        end;

      case CORE_ACK:
        if !req_seen then
          core.ack := false;
          undefine core.ack_status;
          undefine core.ack_data;
          undefine core.access;
          undefine core.address;
          core.state := CORE_IDLE;
        end;
    end;
  end;
end;

-- Resets

-- A reset pin is released only after every side that it reaches has seen
-- it and the registers are idle, which is what the minimum reset lengths
-- guarantee in clock cycles.
rule "assert core reset"
  !resets_stopped & !core_reset_pin
==>
begin
  core_reset_pin := true;
end;

rule "release core reset"
  core_reset_pin & registers.in_reset
==>
begin
  core_reset_pin := false;
end;

rule "assert ring reset"
  !resets_stopped & !ring_reset_pin
==>
begin
  ring_reset_pin := true;
end;

rule "release ring reset"
  ring_reset_pin & ring.in_reset & core.in_reset & registers.stage = 0
==>
begin
  ring_reset_pin := false;
end;

-- Once resets stop, a state from which nothing but itself follows is
-- reported as a deadlock.
rule "stop resets"
  !resets_stopped & !core_reset_pin & !ring_reset_pin
==>
begin
  resets_stopped := true;
end;

startstate "power on"
begin
  core_reset_pin := false;
  ring_reset_pin := false;
  resets_stopped := false;
  next_id := false;
  ring.in_reset := false;
  ring.reset_hold := 0;
  clear_ring();
  core.in_reset := false;
  core.state := CORE_IDLE;
  core.req_meta := false;
  core.req_sync := false;
  undefine core.access;
  undefine core.address;
  core.ack := false;
  undefine core.ack_status;
  undefine core.ack_data;
  registers.in_reset := false;
  registers.stage := 0;
  undefine registers.access;
  undefine registers.address;
  registers.value := RESET_VALUE;
  ghost.state := NOTHING_OPEN;
  undefine ghost.request;
  undefine ghost.served;
  undefine ghost.applied;
  undefine ghost.read_value;
  undefine ghost.met_reset;
end;
