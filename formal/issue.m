-- Tringa issue stage and channel flags

const
  -- Select a deliberately broken variant (0 is the design)
  FAULT: 0;

  -- Send side at full size, receive side reduced
  SEND_DEPTH: 6;
  LINK_REG: 1;
  QUEUE_DEPTH: 3;
  RECEIVE_DEPTH: 2;
  PROGRAM_LENGTH: 11;
  ORDINALS: 4;
  BANK_WAIT_HOLD: 4;
  BANK_WAIT_GRANT: 6;

type
  pc_t: 0..PROGRAM_LENGTH-1;
  ordinal_t: 0..ORDINALS-1;
  send_count_t: 0..SEND_DEPTH;
  queue_count_t: 0..QUEUE_DEPTH;
  receive_count_t: 0..RECEIVE_DEPTH;
  wait_t: 0..BANK_WAIT_GRANT;
  slot_t: 0..1;

  op_t: enum { VMV_PUSH, VMV_FORWARD, MAC_POP, LOAD, BRANCH_FORWARD, BRANCH_BACK, HALT };
  kind_t: enum { CHANNEL, STORE_WRITE };
  arrival_t: enum { NO_FLIT, CHANNEL_FLIT, STORE_WRITE_FLIT };

  -- Keep one record per channel operation that issued last cycle and is now in EX or VR
  channel_op_t: record
    valid: boolean;
    killed: boolean;
    wrong: boolean;
    younger: boolean;
    slot: slot_t;
    ordinal: ordinal_t;
  end;

  branch_t: record
    valid: boolean;
    killed: boolean;
    mispredicted: boolean;
    redirect: pc_t;
  end;

var
  -- Issue stage
  pc: pc_t;
  send_ready: boolean;
  recv_ready: boolean;
  hold_issue: boolean;
  wrong_window: boolean;
  issued: boolean;

  -- EX and VR stage
  ex_push: channel_op_t;
  ex_pop: channel_op_t;
  ex_branch: branch_t;
  late_push: channel_op_t;

  -- Send side
  send_count: send_count_t;
  tx_valid: boolean;
  tx_ordinal: ordinal_t;
  link_valid: boolean;
  fifo_count: send_count_t;
  send_credit_back: boolean;
  always_drained: boolean;

  -- Receive side
  out_count: queue_count_t;
  out_valid: boolean;
  out_kind: kind_t;
  queue_count: queue_count_t;
  queue: array [0..QUEUE_DEPTH-1] of kind_t;
  receive_count: receive_count_t;
  receive: array [0..RECEIVE_DEPTH-1] of ordinal_t;
  claims: 0..1;
  queue_credit_back: boolean;
  bank_wait: wait_t;

  -- Ghost order counters
  push_ordinal: ordinal_t;
  sent_ordinal: ordinal_t;
  pop_ordinal: ordinal_t;
  arrival_ordinal: ordinal_t;

-- Program

function op_at(p: pc_t): op_t;
begin
  switch p
    case 0: return VMV_PUSH;
    case 1: return MAC_POP;
    case 2: return BRANCH_FORWARD;
    case 3: return VMV_FORWARD;
    case 4: return LOAD;
    case 5: return VMV_PUSH;
    case 6: return VMV_PUSH;
    case 7: return MAC_POP;
    case 8: return BRANCH_BACK;
    case 9: return VMV_PUSH;
    else return HALT;
  end;
end;

function branch_target(p: pc_t): pc_t;
begin
  if p = 2 then return 4; end;
  return 0;
end;

function pushes(x: op_t): boolean;
begin
  return x = VMV_PUSH | x = VMV_FORWARD;
end;

function pops(x: op_t): boolean;
begin
  return x = MAC_POP | x = VMV_FORWARD;
end;

function is_branch(x: op_t): boolean;
begin
  return x = BRANCH_FORWARD | x = BRANCH_BACK;
end;

function slot0_only(x: op_t): boolean;
begin
  return x = LOAD | is_branch(x);
end;

function is_vmv(x: op_t): boolean;
begin
  return x = VMV_PUSH | x = VMV_FORWARD;
end;

-- Apply the stall rules of one instruction to the registered flags
function can_issue(x: op_t): boolean;
begin
  return x != HALT
    & (!pushes(x) | send_ready)
    & (!pops(x) | recv_ready)
    & (x != LOAD | !hold_issue);
end;

function can_pair(older: op_t; younger: op_t): boolean;
begin
  return can_issue(younger)
    & older != BRANCH_BACK
    & !(slot0_only(older) & slot0_only(younger))
    & !(older = MAC_POP & younger = MAC_POP)
    & !(is_vmv(older) & is_vmv(younger))
    & !(pushes(older) & pushes(younger))
    & !(pops(older) & pops(younger));
end;

-- Give the slot of a vmv.v.v, which takes whichever slot its partner leaves free
function vmv_slot(partner_valid: boolean; partner: op_t): slot_t;
begin
  if partner_valid & slot0_only(partner) then
    return 1;
  end;
  return 0;
end;

function send_depth(): send_count_t;
begin
  if FAULT = 5 then return 4; end;
  return SEND_DEPTH;
end;

procedure clear_channel_op(var x: channel_op_t);
begin
  undefine x;
  x.valid := false;
end;

startstate "reset"
  pc := 0;
  send_ready := true;
  recv_ready := false;
  hold_issue := false;
  wrong_window := false;
  issued := false;
  clear_channel_op(ex_push);
  clear_channel_op(ex_pop);
  clear_channel_op(late_push);
  undefine ex_branch;
  ex_branch.valid := false;
  send_count := send_depth();
  tx_valid := false;
  undefine tx_ordinal;
  link_valid := false;
  fifo_count := 0;
  send_credit_back := false;
  always_drained := true;
  out_count := QUEUE_DEPTH;
  out_valid := false;
  undefine out_kind;
  queue_count := 0;
  undefine queue;
  receive_count := 0;
  undefine receive;
  claims := 0;
  queue_credit_back := false;
  bank_wait := 0;
  push_ordinal := 0;
  sent_ordinal := 0;
  pop_ordinal := 0;
  arrival_ordinal := 0;
end;

-- One clock cycle, with the switch, the bank arbiter and the branch outcome as inputs

ruleset arrival: arrival_t; drain: boolean; bank_lost: boolean; taken: boolean do
  rule "clock"
    (arrival = NO_FLIT | out_count > 0)
    & (!drain | fifo_count > 0)
    & (!bank_lost | (queue_count > 0 & queue[0] = STORE_WRITE & bank_wait < BANK_WAIT_GRANT))
  ==>
  var
    squash: boolean;
    next_pc: pc_t;
    older: op_t;
    younger: op_t;
    issue_older: boolean;
    issue_younger: boolean;
    branch_op: op_t;
    branch_pc: pc_t;
    branch_in_pair: boolean;
    predicted_taken: boolean;
    issue_push: channel_op_t;
    issue_pop: channel_op_t;
    issue_branch: branch_t;
    tx_load: boolean;
    tx_load_ordinal: ordinal_t;
    dequeue: boolean;
    head_moved: boolean;
    head_left: boolean;
    next_wrong_window: boolean;
    next_send_count: 0..SEND_DEPTH + 2;
    next_claims: 0..2;
  begin
    -- Resolve the branch in EX
    squash := ex_branch.valid & !ex_branch.killed & ex_branch.mispredicted;
    next_pc := pc;
    if squash then
      next_pc := ex_branch.redirect;
    end;

    -- Kill the younger partner of a mispredicted branch
    if squash & ex_push.valid & ex_push.younger then
      ex_push.killed := true;
    end;
    if squash & ex_pop.valid & ex_pop.younger then
      ex_pop.killed := true;
    end;

    -- Load the send register from EX or VR
    tx_load := false;
    next_send_count := send_count;
    if late_push.valid then
      tx_load := true;
      tx_load_ordinal := late_push.ordinal;
      assert !late_push.wrong "wrong-path push reached the send register";
    end;
    if ex_push.valid then
      if ex_push.killed then
        if FAULT != 2 then
          next_send_count := next_send_count + 1;
        end;
      elsif FAULT = 1 & ex_push.slot = 1 then
        late_push := ex_push;
      else
        assert !tx_load "two pushes collided in the send register";
        assert !ex_push.wrong "wrong-path push reached the send register";
        tx_load := true;
        tx_load_ordinal := ex_push.ordinal;
      end;
    end;
    if !(FAULT = 1 & ex_push.valid & !ex_push.killed & ex_push.slot = 1) then
      clear_channel_op(late_push);
    end;
    if tx_load then
      assert tx_load_ordinal = sent_ordinal "push left out of program order, or was lost or duplicated";
      sent_ordinal := (sent_ordinal + 1) % ORDINALS;
    end;

    -- Dequeue the receive FIFO for a pop in EX or VR
    dequeue := false;
    next_claims := claims;
    if ex_pop.valid then
      next_claims := next_claims - 1;
      if !ex_pop.killed then
        assert !ex_pop.wrong "wrong-path pop took a flit";
        assert receive_count > 0 "pop of an empty receive FIFO";
        assert receive[0] = ex_pop.ordinal "pop took the wrong flit, or a flit was lost or duplicated";
        dequeue := true;
      end;
    end;

    -- Pick the instructions that issue this cycle
    older := op_at(pc);
    younger := HALT;
    issue_older := can_issue(older);
    issue_younger := false;
    if issue_older & pc + 1 < PROGRAM_LENGTH then
      younger := op_at(pc + 1);
      issue_younger := can_pair(older, younger);
    end;

    clear_channel_op(issue_push);
    clear_channel_op(issue_pop);
    undefine issue_branch;
    issue_branch.valid := false;
    branch_in_pair := false;
    next_wrong_window := false;

    if issue_older then
      -- Record the push, pop and branch of the pair in program order
      if pushes(older) then
        issue_push.valid := true;
        issue_push.younger := false;
        issue_push.slot := vmv_slot(issue_younger, younger);
      end;
      if pops(older) then
        issue_pop.valid := true;
        issue_pop.younger := false;
      end;
      if is_branch(older) then
        branch_in_pair := true;
        branch_op := older;
        branch_pc := pc;
      end;
      if issue_younger then
        if pushes(younger) then
          issue_push.valid := true;
          issue_push.younger := branch_in_pair;
          issue_push.slot := vmv_slot(true, older);
        end;
        if pops(younger) then
          issue_pop.valid := true;
          issue_pop.younger := branch_in_pair;
        end;
        if is_branch(younger) then
          branch_in_pair := true;
          branch_op := younger;
          branch_pc := pc + 1;
        end;
      end;

      -- Follow the prediction, and settle the outcome for the checks
      if issue_younger then
        next_pc := pc + 2;
      else
        next_pc := pc + 1;
      end;
      if branch_in_pair then
        predicted_taken := branch_op = BRANCH_BACK;
        issue_branch.valid := true;
        issue_branch.mispredicted := taken != predicted_taken;
        if taken then
          issue_branch.redirect := branch_target(branch_pc);
        else
          issue_branch.redirect := branch_pc + 1;
        end;
        if predicted_taken then
          next_pc := branch_target(branch_pc);
        end;
        next_wrong_window := issue_branch.mispredicted & !wrong_window;
      end;

      -- Mark what a resolving branch discards, and what lies on a wrong path
      if issue_push.valid then
        issue_push.killed := squash & FAULT != 6;
        issue_push.wrong := wrong_window | (issue_push.younger & next_wrong_window);
      end;
      if issue_pop.valid then
        issue_pop.killed := squash & FAULT != 6 & FAULT != 7;
        issue_pop.wrong := wrong_window | (issue_pop.younger & next_wrong_window);
      end;
      if issue_branch.valid then
        issue_branch.killed := squash & FAULT != 6;
      end;
      if squash then
        next_pc := ex_branch.redirect;
      end;

      -- Spend a credit and claim an entry at issue
      if issue_push.valid then
        assert send_count > 0 "push issued without a credit";
        next_send_count := next_send_count - 1;
        if !issue_push.wrong then
          issue_push.ordinal := push_ordinal;
          push_ordinal := (push_ordinal + 1) % ORDINALS;
        end;
      end;
      if issue_pop.valid then
        next_claims := next_claims + 1;
        if !issue_pop.wrong then
          issue_pop.ordinal := pop_ordinal;
          pop_ordinal := (pop_ordinal + 1) % ORDINALS;
        end;
      end;
    end;
    if !issue_push.valid then
      clear_channel_op(issue_push);
    elsif issue_push.wrong then
      undefine issue_push.ordinal;
    end;
    if !issue_pop.valid then
      clear_channel_op(issue_pop);
    elsif issue_pop.wrong then
      undefine issue_pop.ordinal;
    end;
    if !issue_branch.valid then
      undefine issue_branch;
      issue_branch.valid := false;
    end;

    -- Step the send path from the credit register back to the send register
    if send_credit_back then
      next_send_count := next_send_count + 1;
    end;
    assert next_send_count <= send_depth() "send credit count above the FIFO depth";
    if fifo_count > 0 & !drain then
      always_drained := false;
    end;
    send_credit_back := drain;
    if drain then
      fifo_count := fifo_count - 1;
    end;
    if (LINK_REG = 1 & link_valid) | (LINK_REG = 0 & tx_valid) then
      assert fifo_count < send_depth() "switch input FIFO overflow";
      fifo_count := fifo_count + 1;
    end;
    if LINK_REG = 1 then
      link_valid := tx_valid;
    end;
    tx_valid := tx_load;
    if tx_load then
      tx_ordinal := tx_load_ordinal;
    else
      undefine tx_ordinal;
    end;
    send_count := next_send_count;

    -- Drain the head of the input queue
    if dequeue then
      for i := 0 to RECEIVE_DEPTH - 1 do
        if i + 1 < receive_count then
          receive[i] := receive[i + 1];
        end;
      end;
      receive_count := receive_count - 1;
      undefine receive[receive_count];
    end;
    head_moved := false;
    head_left := false;
    if queue_count > 0 then
      if queue[0] = CHANNEL then
        if receive_count < RECEIVE_DEPTH & (FAULT != 4 | receive_count = 0) then
          receive[receive_count] := arrival_ordinal;
          receive_count := receive_count + 1;
          arrival_ordinal := (arrival_ordinal + 1) % ORDINALS;
          head_moved := true;
        elsif receive_count < RECEIVE_DEPTH then
          for i := 1 to QUEUE_DEPTH - 1 do
            if i < queue_count then
              if queue[i] = STORE_WRITE then
                error "store-write flit held behind a channel flit while the receive FIFO has room";
              end;
            end;
          end;
        end;
      elsif bank_lost then
        bank_wait := bank_wait + 1;
      else
        bank_wait := 0;
        head_left := true;
      end;
    end;
    if head_moved | head_left then
      for i := 0 to QUEUE_DEPTH - 1 do
        if i + 1 < queue_count then
          queue[i] := queue[i + 1];
        end;
      end;
      queue_count := queue_count - 1;
      undefine queue[queue_count];
    end;

    -- Take the flit from the switch output register
    if queue_credit_back then
      out_count := out_count + 1;
    end;
    queue_credit_back := head_moved | head_left;
    if out_valid then
      -- Bypass only an empty queue, because the credit register returns one entry a cycle
      if out_kind = CHANNEL & queue_count = 0 & !head_moved & !head_left & receive_count < RECEIVE_DEPTH then
        receive[receive_count] := arrival_ordinal;
        receive_count := receive_count + 1;
        arrival_ordinal := (arrival_ordinal + 1) % ORDINALS;
        queue_credit_back := true;
      else
        assert queue_count < QUEUE_DEPTH "input queue overflow";
        queue[queue_count] := out_kind;
        queue_count := queue_count + 1;
      end;
    end;

    -- Load the switch output register
    out_valid := arrival != NO_FLIT;
    if arrival = CHANNEL_FLIT then
      out_kind := CHANNEL;
      out_count := out_count - 1;
    elsif arrival = STORE_WRITE_FLIT then
      out_kind := STORE_WRITE;
      out_count := out_count - 1;
    else
      undefine out_kind;
    end;

    -- Register the flags from the next counts
    claims := next_claims;
    if FAULT = 8 then
      send_ready := send_count + (issue_push.valid ? 1 : 0) > 0;
    else
      send_ready := send_count > 0;
    end;
    if FAULT = 3 then
      recv_ready := receive_count + queue_count > claims;
    elsif FAULT = 9 then
      recv_ready := receive_count > 0;
    else
      recv_ready := receive_count > claims;
    end;
    hold_issue := bank_wait = BANK_WAIT_HOLD | (FAULT = 10 & hold_issue);
    if queue_count = 0 | queue[0] != STORE_WRITE then
      bank_wait := 0;
      hold_issue := FAULT = 10 & hold_issue;
    end;

    -- Step the pipeline
    ex_push := issue_push;
    ex_pop := issue_pop;
    ex_branch := issue_branch;
    wrong_window := next_wrong_window;
    issued := issue_older;
    pc := next_pc;
  end;
end;

-- Flags and counts

invariant "send_ready is exact"
  send_ready = (send_count > 0);

invariant "send credits conserved"
  send_count + (ex_push.valid ? 1 : 0) + (late_push.valid ? 1 : 0) + (tx_valid ? 1 : 0)
    + (link_valid ? 1 : 0) + fifo_count + (send_credit_back ? 1 : 0) = send_depth();

invariant "queue credits conserved"
  out_count + (out_valid ? 1 : 0) + queue_count + (queue_credit_back ? 1 : 0) = QUEUE_DEPTH;

invariant "claims covered by the receive FIFO"
  claims <= receive_count;

-- Check the loop length against the depth while the switch takes a flit every cycle
invariant "no credit stall while the switch drains every cycle"
  always_drained -> send_ready;

-- Progress

-- Require issue to move again from every state, until the program halts and its flits leave
liveness "issue never deadlocks"
  issued
  | (op_at(pc) = HALT & !ex_push.valid & !ex_pop.valid & !late_push.valid
     & send_count = send_depth());
