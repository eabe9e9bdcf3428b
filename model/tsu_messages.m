-- ----------------------------------------------------------------------------
-- tsu_messages.m : dependence protocol at message level
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_IDS     : 2;
  NUM_GENS    : 2;
  NUM_ADDRS   : 2;
  NUM_BANKS   : 1;
  NUM_HOME    : 1;
  NUM_OVF     : 3;
  NUM_NODES   : 2;
  FIFO_DEPTH  : 2;
  CHAN_DEPTH  : 3;
  LANE_DEPTH  : 1;
  WRITE_DEPTH : 2;
  NUM_MODES   : 3;
  NUM_DESC    : 9;
  CHECK_LIVENESS : true;
  MAX_LINKS   : 4;
  MAX_OPEN    : 6;

  -- Set one of these to true to build a known-bad variant.
  BUG_NO_CHAIN_SEARCH : false;
  BUG_NO_WALKING_SKIP : false;
  BUG_NO_TOKEN        : false;
  BUG_NO_GEN_GUARD    : false;
  BUG_LAST_ONLY       : false;
  BUG_SHARED_NODE     : false;
  BUG_SPLIT_LANES     : false;
  BUG_NO_INIT_WAIT    : false;
  BUG_WRITE_ORDER     : false;
  BUG_WALK_NO_WAIT    : false;
  BUG_REPLAY_WAITS    : false;
  BUG_REUSE_LIVE_HEAD     : false;
  BUG_WRITER_SKIPS_INLINE : false;
  BUG_INLINE_OVERWRITE    : false;
  BUG_SWEEP_LIVE_INLINE   : false;
  BUG_TAKEOVER_LIVE       : false;

  NUM_WORDS   : NUM_HOME + NUM_OVF;

type
  TaskId    : 0..NUM_IDS-1;
  Gen       : 0..NUM_GENS-1;
  Addr      : 0..NUM_ADDRS-1;
  BankId    : 0..NUM_BANKS-1;
  WordIdx   : 0..NUM_WORDS-1;
  WordRef   : -1..NUM_WORDS-1;
  NodeIdx   : 0..NUM_NODES-1;
  NodeRef   : -1..NUM_NODES-1;
  DescCode  : 0..NUM_DESC-1;
  Count     : -MAX_LINKS..MAX_LINKS+1;
  Links     : 0..MAX_LINKS;
  Lane      : 0..1;

  Mode      : enum { MODE_NONE, MODE_IN, MODE_OUT, MODE_INOUT };
  TaskState : enum { ST_FREE, ST_LINKING, ST_WAITING, ST_READY, ST_DISPATCHED, ST_WALKING };
  WalkState : enum { WALK_IDLE, WALK_START, WALK_NODES };
  Outcome   : enum { OUT_OK, OUT_REJECT, OUT_RETRY };

  -- address entry or reader node, one word of a bank
  BankWord : record
    used       : boolean;
    is_node    : boolean;
    tag        : Addr;
    wr_valid   : boolean;
    inline_reader : boolean;
    wr_id      : TaskId;
    wr_gen     : Gen;
    rd_valid   : boolean;
    rd_head    : WordIdx;
    ch_valid   : boolean;
    chain      : WordIdx;
    rd_id      : TaskId;
    rd_gen     : Gen;
    next_valid : boolean;
    next       : WordIdx;
  end;

  Lookup : record
    addr     : Addr;
    is_write : boolean;
    id       : TaskId;
    gen      : Gen;
  end;

  LinkRec : record
    succ_id    : TaskId;
    succ_gen   : Gen;
    pred_valid : boolean;
    pred_id    : TaskId;
    pred_gen   : Gen;
    last       : boolean;
  end;

  TaskWord : record
    state      : TaskState;
    count      : Count;
    gen        : Gen;
    head_valid : boolean;
    head       : NodeIdx;
    tail       : NodeIdx;
  end;

  -- link as made in the task table, and the macro content that the queued
  -- writes have reached
  PoolNode : record
    used         : boolean;
    succ_id      : TaskId;
    succ_gen     : Gen;
    next_valid   : boolean;
    next         : NodeIdx;
    written      : boolean;
    written_next : boolean;
    written_to   : NodeIdx;
  end;

  Tracker : record
    busy  : boolean;
    gen   : Gen;
    open  : 0..MAX_OPEN;
    links : Links;
  end;

  -- append sent to the task table with its reserved node
  Append : record
    valid      : boolean;
    rec        : LinkRec;
    node_valid : boolean;
    node       : NodeIdx;
  end;

  -- append result on its way back to the lane
  Result : record
    valid    : boolean;
    rec      : LinkRec;
    outcome  : Outcome;
    probe    : boolean;
    node     : NodeIdx;
    has_tail : boolean;
    tail     : NodeIdx;
  end;

  -- the two pool writes of one link, new node first
  PoolWrite : record
    pred     : TaskId;
    node     : NodeIdx;
    node_due : boolean;
    tail     : NodeIdx;
    tail_due : boolean;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- intake
  alloc_ptr   : TaskId;
  alloc_epoch : Gen;
  task_busy   : array [TaskId] of boolean;
  task_active : array [TaskId] of boolean;

  -- crossbar queues and banks
  fifo        : array [BankId] of array [0..FIFO_DEPTH-1] of Lookup;
  fifo_count  : array [BankId] of 0..FIFO_DEPTH;
  bank        : array [BankId] of array [WordIdx] of BankWord;

  -- bank to link engine
  chan        : array [BankId] of array [0..CHAN_DEPTH-1] of LinkRec;
  chan_count  : array [BankId] of 0..CHAN_DEPTH;

  -- link engine lanes, task table, pool write queue
  tracker     : array [TaskId] of Tracker;
  init_due    : array [TaskId] of boolean;
  lane        : array [Lane] of array [0..LANE_DEPTH-1] of LinkRec;
  lane_count  : array [Lane] of 0..LANE_DEPTH;
  replay_valid: array [Lane] of boolean;
  replay      : array [Lane] of LinkRec;
  request     : array [Lane] of Append;
  result      : array [Lane] of Result;
  task_word   : array [TaskId] of TaskWord;
  pool        : array [NodeIdx] of PoolNode;
  writes      : array [0..WRITE_DEPTH-1] of PoolWrite;
  write_count : 0..WRITE_DEPTH;

  -- ready queue and dispatch
  ready_queue : array [0..NUM_IDS-1] of TaskId;
  ready_count : 0..NUM_IDS;
  dispatched  : array [TaskId] of boolean;

  -- walker
  walk_state  : WalkState;
  walk_id     : TaskId;
  walk_cur    : NodeIdx;
  walk_tail   : NodeIdx;

  -- reference ghost of modes and completions
  ghost_mode  : array [TaskId] of array [Addr] of Mode;
  ghost_done  : array [TaskId] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function bank_of(a : Addr) : BankId;
begin
  return a % NUM_BANKS;
end;

function home_of(a : Addr) : WordIdx;
begin
  return (a / NUM_BANKS) % NUM_HOME;
end;

function desc_mode(d : DescCode; a : Addr) : Mode;
var
  code : 0..NUM_DESC-1;
begin
  code := d;
  for i : Addr do
    if i = a then
      switch code % NUM_MODES
        case 0: return MODE_NONE;
        case 1: return MODE_IN;
        case 2: return MODE_OUT;
        else    return MODE_INOUT;
      endswitch;
    endif;
    code := code / NUM_MODES;
  endfor;
  return MODE_NONE;
end;

function is_write(m : Mode) : boolean;
begin
  return m = MODE_OUT | m = MODE_INOUT;
end;

function current_gen(id : TaskId) : Gen;
begin
  if id < alloc_ptr then
    return alloc_epoch;
  else
    return (alloc_epoch + NUM_GENS - 1) % NUM_GENS;
  endif;
end;

function ref_live(id : TaskId; gen : Gen) : boolean;
begin
  return task_active[id] & gen = current_gen(id);
end;

-- true when u was accepted before t (both in flight)
function older(u : TaskId; t : TaskId) : boolean;
begin
  return (u + NUM_IDS - alloc_ptr) % NUM_IDS < (t + NUM_IDS - alloc_ptr) % NUM_IDS;
end;

function conflicts(u : TaskId; t : TaskId) : 0..NUM_ADDRS;
var
  n : 0..NUM_ADDRS;
begin
  n := 0;
  for a : Addr do
    if ghost_mode[u][a] != MODE_NONE & ghost_mode[t][a] != MODE_NONE &
       (is_write(ghost_mode[u][a]) | is_write(ghost_mode[t][a])) then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_ovf_count(b : BankId) : 0..NUM_OVF;
var
  n : 0..NUM_OVF;
begin
  n := 0;
  for w : WordIdx do
    if w >= NUM_HOME & !bank[b][w].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_free_ovf(b : BankId) : WordRef;
begin
  for w : WordIdx do
    if w >= NUM_HOME & !bank[b][w].used then
      return w;
    endif;
  endfor;
  return -1;
end;

-- entry of an address, home word then chain
function find_entry(b : BankId; a : Addr) : WordRef;
var
  w     : WordIdx;
  steps : 0..NUM_WORDS+1;
begin
  w := home_of(a);
  steps := 0;
  while steps <= NUM_WORDS do
    if bank[b][w].used & !bank[b][w].is_node & bank[b][w].tag = a then
      return w;
    endif;
    if BUG_NO_CHAIN_SEARCH & w < NUM_HOME & !bank[b][w].used then
      return -1;
    endif;
    if !bank[b][w].ch_valid then
      return -1;
    endif;
    w := bank[b][w].chain;
    steps := steps + 1;
  endwhile;
  error "address chain does not end";
  return -1;
end;

function reader_count(b : BankId; e : WordIdx) : 0..NUM_OVF;
var
  n : 0..NUM_OVF;
  w : WordIdx;
  more : boolean;
begin
  n := 0;
  more := bank[b][e].rd_valid;
  if more then
    w := bank[b][e].rd_head;
  endif;
  while more do
    assert bank[b][w].used & bank[b][w].is_node "reader list reaches a word that is not a node";
    n := n + 1;
    more := bank[b][w].next_valid;
    if more then
      w := bank[b][w].next;
    endif;
  endwhile;
  return n;
end;

function free_node_count() : 0..NUM_NODES;
var
  n : 0..NUM_NODES;
begin
  n := 0;
  for i : NodeIdx do
    if !pool[i].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function node_reserved(n : NodeIdx) : 0..2;
var
  c : 0..2;
begin
  c := 0;
  for l : Lane do
    if request[l].valid & request[l].node_valid then
      if request[l].node = n then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- Node that a lane reserves, the lowest for lane 0 and the highest for
-- lane 1, skipping the other lane's reservation.
function offered_node(l : Lane) : NodeRef;
var
  n : NodeRef;
begin
  n := -1;
  for i : NodeIdx do
    if !pool[i].used & (BUG_SHARED_NODE | node_reserved(i) = 0) then
      if l = 1 | n = -1 then
        n := i;
      endif;
    endif;
  endfor;
  return n;
end;

-- lane of a record, by its predecessor
function lane_of(r : LinkRec) : Lane;
begin
  if BUG_SPLIT_LANES then
    return r.succ_id % 2;
  endif;
  return r.pred_id % 2;
end;

-- lane head: the record sent back for want of a node comes first
function head_valid(l : Lane) : boolean;
begin
  return replay_valid[l] | lane_count[l] > 0;
end;

function lane_head(l : Lane) : LinkRec;
begin
  if replay_valid[l] then
    return replay[l];
  endif;
  return lane[l][0];
end;

function head_initialized(l : Lane) : boolean;
var
  r : LinkRec;
begin
  r := lane_head(l);
  return !init_due[r.pred_id] & !init_due[r.succ_id];
end;

function appends_in_flight() : 0..4;
var
  c : 0..4;
begin
  c := 0;
  for l : Lane do
    if request[l].valid then
      c := c + 1;
    endif;
    if result[l].valid then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

-- an append sent without a node, which holds back every other append
function probe_in_flight() : boolean;
begin
  for l : Lane do
    if request[l].valid & !request[l].node_valid then
      return true;
    endif;
    if result[l].valid & result[l].probe then
      return true;
    endif;
  endfor;
  return false;
end;

-- pool writes still to be done for a node, queued or in a result
function node_write_pending(n : NodeIdx) : boolean;
begin
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count then
      if (writes[i].node_due & writes[i].node = n) | (writes[i].tail_due & writes[i].tail = n) then
        return true;
      endif;
    endif;
  endfor;
  for l : Lane do
    if result[l].valid & result[l].outcome = OUT_OK then
      if result[l].node = n | (result[l].has_tail & result[l].tail = n) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- pool writes still to be done for a list, the walker's check before it reads
function list_write_pending(t : TaskId) : boolean;
begin
  for i : 0..WRITE_DEPTH-1 do
    if i < write_count then
      if writes[i].pred = t then
        return true;
      endif;
    endif;
  endfor;
  for l : Lane do
    if result[l].valid & result[l].outcome = OUT_OK then
      if result[l].rec.pred_id = t then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- pred is linkable when its word has the generation and has not started its walk
function pred_linkable(id : TaskId; gen : Gen) : boolean;
begin
  if task_word[id].state = ST_FREE then
    return false;
  endif;
  if task_word[id].gen != gen then
    return false;
  endif;
  if BUG_NO_WALKING_SKIP then
    return true;
  endif;
  return task_word[id].state != ST_WALKING;
end;

function rec_names(r : LinkRec; id : TaskId; gen : Gen) : boolean;
begin
  return r.pred_valid & r.pred_id = id & r.pred_gen = gen;
end;

-- any reference to an identifier and generation left in banks, queues or records
function ref_exists(id : TaskId; gen : Gen) : boolean;
begin
  for b : BankId do
    for w : WordIdx do
      if bank[b][w].used then
        if bank[b][w].is_node then
          if bank[b][w].rd_id = id & bank[b][w].rd_gen = gen then
            return true;
          endif;
        elsif bank[b][w].wr_valid & bank[b][w].wr_id = id & bank[b][w].wr_gen = gen then
          return true;
        endif;
      endif;
    endfor;
    for i : 0..CHAN_DEPTH-1 do
      if i < chan_count[b] then
        if rec_names(chan[b][i], id, gen) then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  for l : Lane do
    for i : 0..LANE_DEPTH-1 do
      if i < lane_count[l] then
        if rec_names(lane[l][i], id, gen) then
          return true;
        endif;
      endif;
    endfor;
    if replay_valid[l] then
      if rec_names(replay[l], id, gen) then
        return true;
      endif;
    endif;
    if request[l].valid then
      if rec_names(request[l].rec, id, gen) then
        return true;
      endif;
    endif;
    if result[l].valid then
      if rec_names(result[l].rec, id, gen) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- every dispatch and walk resource back to free, and every table empty
function all_free() : boolean;
begin
  for t : TaskId do
    if task_busy[t] | tracker[t].busy | dispatched[t] | init_due[t] then
      return false;
    endif;
  endfor;
  for l : Lane do
    if lane_count[l] != 0 | replay_valid[l] | request[l].valid | result[l].valid then
      return false;
    endif;
  endfor;
  if write_count != 0 then
    return false;
  endif;
  for b : BankId do
    if fifo_count[b] != 0 | chan_count[b] != 0 then
      return false;
    endif;
    for w : WordIdx do
      if bank[b][w].used then
        return false;
      endif;
    endfor;
  endfor;
  return free_node_count() = NUM_NODES & ready_count = 0 & walk_state = WALK_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure clear_word(b : BankId; w : WordIdx);
begin
  bank[b][w].used := false;
  bank[b][w].is_node := false;
  undefine bank[b][w].tag;
  bank[b][w].wr_valid := false;
  bank[b][w].inline_reader := false;
  undefine bank[b][w].wr_id;
  undefine bank[b][w].wr_gen;
  bank[b][w].rd_valid := false;
  undefine bank[b][w].rd_head;
  undefine bank[b][w].rd_id;
  undefine bank[b][w].rd_gen;
  bank[b][w].next_valid := false;
  undefine bank[b][w].next;
end;

-- free a word, keeping the chain field of a home word
procedure release_word(b : BankId; w : WordIdx);
begin
  clear_word(b, w);
  if w >= NUM_HOME then
    bank[b][w].ch_valid := false;
    undefine bank[b][w].chain;
  endif;
end;

procedure push_record(b : BankId; r : LinkRec);
begin
  assert chan_count[b] < CHAN_DEPTH "record channel overflow";
  chan[b][chan_count[b]] := r;
  chan_count[b] := chan_count[b] + 1;
end;

procedure emit(b : BankId; l : Lookup; pv : boolean; pid : TaskId; pgen : Gen; last : boolean);
var
  r : LinkRec;
begin
  r.succ_id := l.id;
  r.succ_gen := l.gen;
  r.pred_valid := pv;
  if pv then
    r.pred_id := pid;
    r.pred_gen := pgen;
  else
    undefine r.pred_id;
    undefine r.pred_gen;
  endif;
  r.last := last;
  push_record(b, r);
end;

-- reference ghost of a freed identifier
procedure forget(t : TaskId);
begin
  ghost_done[t] := false;
  for a : Addr do
    ghost_mode[t][a] := MODE_NONE;
  endfor;
end;

procedure enqueue_ready(t : TaskId);
begin
  assert ready_count < NUM_IDS "ready queue overflow";
  ready_queue[ready_count] := t;
  ready_count := ready_count + 1;
end;

-- ----------------------------------------------------------------------------
-- Intake
-- ----------------------------------------------------------------------------

function fifo_room(d : DescCode) : boolean;
var
  need : array [BankId] of 0..NUM_ADDRS;
begin
  for b : BankId do
    need[b] := 0;
  endfor;
  for a : Addr do
    if desc_mode(d, a) != MODE_NONE then
      need[bank_of(a)] := need[bank_of(a)] + 1;
    endif;
  endfor;
  for b : BankId do
    if fifo_count[b] + need[b] > FIFO_DEPTH then
      return false;
    endif;
  endfor;
  return true;
end;

ruleset d : DescCode do
  rule "accept descriptor"
    !task_busy[alloc_ptr] & !tracker[alloc_ptr].busy & fifo_room(d) &
    (BUG_NO_GEN_GUARD | !ref_exists(alloc_ptr, (alloc_ptr = 0 ? alloc_epoch : (alloc_epoch + NUM_GENS - 1) % NUM_GENS)))
  ==>
  var
    id  : TaskId;
    gen : Gen;
    n   : 0..NUM_ADDRS;
    b   : BankId;
    l   : Lookup;
  begin
    -- generation from the allocation wraps
    id := alloc_ptr;
    if id = 0 then
      gen := alloc_epoch;
    else
      gen := current_gen(id);
      gen := (gen + 1) % NUM_GENS;
    endif;

    -- lookups in address order, one queue per bank
    n := 0;
    for a : Addr do
      ghost_mode[id][a] := desc_mode(d, a);
      if desc_mode(d, a) != MODE_NONE then
        b := bank_of(a);
        l.addr := a;
        l.is_write := is_write(desc_mode(d, a));
        l.id := id;
        l.gen := gen;
        fifo[b][fifo_count[b]] := l;
        fifo_count[b] := fifo_count[b] + 1;
        n := n + 1;
      endif;
    endfor;
    ghost_done[id] := false;

    -- init queued, tracker entry open for the lookups
    init_due[id] := true;
    tracker[id].busy := true;
    tracker[id].gen := gen;
    tracker[id].open := n;
    tracker[id].links := 0;

    task_busy[id] := true;
    task_active[id] := true;

    -- cyclic allocation, epoch counts the wraps
    if alloc_ptr = NUM_IDS - 1 then
      alloc_ptr := 0;
      alloc_epoch := (alloc_epoch + 1) % NUM_GENS;
    else
      alloc_ptr := alloc_ptr + 1;
    endif;
    assert current_gen(id) = gen "generation broadcast disagrees with allocation";
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Address banks
-- ----------------------------------------------------------------------------

function entry_live(b : BankId; w : WordIdx) : boolean;
begin
  if !bank[b][w].wr_valid then
    return false;
  endif;
  return ref_live(bank[b][w].wr_id, bank[b][w].wr_gen);
end;

function node_live(b : BankId; w : WordIdx) : boolean;
begin
  return ref_live(bank[b][w].rd_id, bank[b][w].rd_gen);
end;

-- first word on the path that a new entry may take
function spot_of(b : BankId; a : Addr) : WordRef;
var
  w     : WordIdx;
  steps : 0..NUM_WORDS+1;
begin
  w := home_of(a);
  steps := 0;
  while steps <= NUM_WORDS do
    if !bank[b][w].used | (!entry_live(b, w) & !bank[b][w].rd_valid) then
      return w;
    endif;
    if !bank[b][w].ch_valid then
      return -1;
    endif;
    w := bank[b][w].chain;
    steps := steps + 1;
  endwhile;
  error "address chain does not end";
  return -1;
end;

function last_of(b : BankId; a : Addr) : WordIdx;
var
  w     : WordIdx;
  steps : 0..NUM_WORDS+1;
begin
  w := home_of(a);
  steps := 0;
  while bank[b][w].ch_valid & steps <= NUM_WORDS do
    w := bank[b][w].chain;
    steps := steps + 1;
  endwhile;
  return w;
end;

-- last entry whose list is one dead node, taken over by a new entry
function takeover(b : BankId; w : WordIdx) : boolean;
var
  n : WordIdx;
begin
  if entry_live(b, w) | !bank[b][w].rd_valid then
    return false;
  endif;
  n := bank[b][w].rd_head;
  return (BUG_TAKEOVER_LIVE | !node_live(b, n)) & !bank[b][n].next_valid;
end;

-- records of a writer that finds its entry
function writer_records(b : BankId; e : WordIdx) : 0..NUM_OVF+1;
var
  n    : 0..NUM_OVF+1;
  w    : WordIdx;
  more : boolean;
begin
  n := 0;
  if entry_live(b, e) & !(BUG_WRITER_SKIPS_INLINE & bank[b][e].inline_reader) then
    n := n + 1;
  elsif !bank[b][e].rd_valid then
    return 1;
  endif;
  more := bank[b][e].rd_valid;
  if more then
    w := bank[b][e].rd_head;
  endif;
  while more do
    more := bank[b][w].next_valid;
    if node_live(b, w) | !more then
      n := n + 1;
    endif;
    if more then
      w := bank[b][w].next;
    endif;
  endwhile;
  return n;
end;

-- A lookup starts while one overflow word is free, which is all that it can
-- need, and while the channel has room for its records.
function lookup_can_start(b : BankId) : boolean;
var
  l       : Lookup;
  e       : WordRef;
  records : 0..NUM_OVF+1;
begin
  l := fifo[b][0];
  e := find_entry(b, l.addr);
  if !l.is_write | e = -1 then
    records := 1;
  else
    records := writer_records(b, e);
  endif;
  return free_ovf_count(b) >= 1 & chan_count[b] + records <= CHAN_DEPTH;
end;

-- new entry in a word, its chain field kept
procedure fresh_entry(b : BankId; w : WordIdx; l : Lookup);
begin
  clear_word(b, w);
  bank[b][w].used := true;
  bank[b][w].tag := l.addr;
  bank[b][w].wr_valid := true;
  bank[b][w].inline_reader := !l.is_write;
  bank[b][w].wr_id := l.id;
  bank[b][w].wr_gen := l.gen;
end;

procedure push_node(b : BankId; e : WordIdx; l : Lookup);
var
  node : WordRef;
begin
  node := first_free_ovf(b);
  assert node != -1 "reader node without a free word";
  clear_word(b, node);
  bank[b][node].used := true;
  bank[b][node].is_node := true;
  bank[b][node].rd_id := l.id;
  bank[b][node].rd_gen := l.gen;
  bank[b][node].next_valid := bank[b][e].rd_valid;
  if bank[b][e].rd_valid then
    bank[b][node].next := bank[b][e].rd_head;
  endif;
  bank[b][e].rd_valid := true;
  bank[b][e].rd_head := node;
end;

ruleset b : BankId do
  rule "bank lookup"
    fifo_count[b] > 0 & lookup_can_start(b)
  ==>
  var
    l     : Lookup;
    e     : WordRef;
    w     : WordIdx;
    node  : WordIdx;
    more  : boolean;
    sent  : boolean;
    live  : boolean;
  begin
    l := fifo[b][0];
    for i : 0..FIFO_DEPTH-1 do
      if i + 1 < fifo_count[b] then
        fifo[b][i] := fifo[b][i+1];
      else
        undefine fifo[b][i];
      endif;
    endfor;
    fifo_count[b] := fifo_count[b] - 1;

    -- new entry: a free or dead word, a last entry over one dead node, or
    -- a new word at the end of the chain
    e := find_entry(b, l.addr);
    if e = -1 then
      emit(b, l, false, 0, 0, true);
      e := spot_of(b, l.addr);
      if e = -1 then
        w := last_of(b, l.addr);
        if takeover(b, w) then
          release_word(b, bank[b][w].rd_head);
          e := w;
        else
          e := first_free_ovf(b);
          assert e != -1 "new entry without a free word";
          bank[b][w].ch_valid := true;
          bank[b][w].chain := e;
          bank[b][e].ch_valid := false;
          undefine bank[b][e].chain;
        endif;
      endif;
      fresh_entry(b, e, l);
      return;
    endif;

    live := entry_live(b, e);
    if !l.is_write then
      -- A reader with no live reference in the entry goes inline. Behind a
      -- live inline reader it reuses a dead head node, else it pushes one.
      if !live | (BUG_INLINE_OVERWRITE & bank[b][e].inline_reader) then
        emit(b, l, false, 0, 0, true);
        bank[b][e].wr_valid := true;
        bank[b][e].inline_reader := true;
        bank[b][e].wr_id := l.id;
        bank[b][e].wr_gen := l.gen;
      elsif bank[b][e].inline_reader then
        emit(b, l, false, 0, 0, true);
        if bank[b][e].rd_valid then
          node := bank[b][e].rd_head;
          if BUG_REUSE_LIVE_HEAD | !node_live(b, node) then
            bank[b][node].rd_id := l.id;
            bank[b][node].rd_gen := l.gen;
          else
            push_node(b, e, l);
          endif;
        else
          push_node(b, e, l);
        endif;
      else
        emit(b, l, true, bank[b][e].wr_id, bank[b][e].wr_gen, true);
        push_node(b, e, l);
      endif;
    else
      -- A writer takes the live reference and every live reader. A dead
      -- last node still closes the lookup, in order once a record went out.
      sent := false;
      more := bank[b][e].rd_valid;
      if live & !(BUG_WRITER_SKIPS_INLINE & bank[b][e].inline_reader) then
        emit(b, l, true, bank[b][e].wr_id, bank[b][e].wr_gen, !more);
        sent := true;
      elsif !more then
        emit(b, l, false, 0, 0, true);
      endif;
      if more then
        w := bank[b][e].rd_head;
      endif;
      while more do
        more := bank[b][w].next_valid;
        if node_live(b, w) then
          emit(b, l, true, bank[b][w].rd_id, bank[b][w].rd_gen, !more);
          sent := true;
        elsif !more then
          emit(b, l, sent, bank[b][w].rd_id, bank[b][w].rd_gen, true);
        endif;
        node := w;
        if more then
          w := bank[b][w].next;
        endif;
        release_word(b, node);
      endwhile;
      bank[b][e].wr_valid := true;
      bank[b][e].inline_reader := false;
      bank[b][e].wr_id := l.id;
      bank[b][e].wr_gen := l.gen;
      bank[b][e].rd_valid := false;
      undefine bank[b][e].rd_head;
    endif;
  end;
endruleset;

-- A sweeper visit cleans one entry. It may take any bank cycle, so every
-- order of visits against lookups is explored.
function sweep_ref(b : BankId; e : WordIdx) : boolean;
begin
  if !bank[b][e].wr_valid then
    return false;
  endif;
  return !entry_live(b, e) | (BUG_SWEEP_LIVE_INLINE & bank[b][e].inline_reader);
end;

function entry_dirty(b : BankId; e : WordIdx) : boolean;
var
  w    : WordIdx;
  more : boolean;
begin
  if !bank[b][e].used | bank[b][e].is_node then
    return false;
  endif;
  if sweep_ref(b, e) then
    return true;
  endif;
  more := bank[b][e].rd_valid;
  if more then
    w := bank[b][e].rd_head;
  endif;
  while more do
    if !node_live(b, w) then
      return true;
    endif;
    more := bank[b][w].next_valid;
    if more then
      w := bank[b][w].next;
    endif;
  endwhile;
  return false;
end;

ruleset b : BankId; e : WordIdx do
  rule "sweeper visit"
    entry_dirty(b, e)
  ==>
  var
    w      : WordIdx;
    prev   : WordIdx;
    next_w : WordIdx;
    more   : boolean;
    first  : boolean;
    h      : WordIdx;
  begin
    -- dead writer or inline reader
    if sweep_ref(b, e) then
      bank[b][e].wr_valid := false;
      bank[b][e].inline_reader := false;
      undefine bank[b][e].wr_id;
      undefine bank[b][e].wr_gen;
    endif;

    -- dead readers, unlinked and freed
    more := bank[b][e].rd_valid;
    first := true;
    if more then
      w := bank[b][e].rd_head;
    endif;
    while more do
      more := bank[b][w].next_valid;
      if more then
        next_w := bank[b][w].next;
      endif;
      if !node_live(b, w) then
        if first then
          bank[b][e].rd_valid := more;
          if more then
            bank[b][e].rd_head := next_w;
          else
            undefine bank[b][e].rd_head;
          endif;
        else
          bank[b][prev].next_valid := more;
          if more then
            bank[b][prev].next := next_w;
          else
            undefine bank[b][prev].next;
          endif;
        endif;
        release_word(b, w);
      else
        prev := w;
        first := false;
      endif;
      if more then
        w := next_w;
      endif;
    endwhile;

    -- empty entry freed
    if !bank[b][e].wr_valid & !bank[b][e].rd_valid then
      if e < NUM_HOME then
        clear_word(b, e);
      else
        h := home_of(bank[b][e].tag);
        w := h;
        while bank[b][w].chain != e do
          w := bank[b][w].chain;
        endwhile;
        bank[b][w].ch_valid := bank[b][e].ch_valid;
        if bank[b][e].ch_valid then
          bank[b][w].chain := bank[b][e].chain;
        else
          undefine bank[b][w].chain;
        endif;
        release_word(b, e);
      endif;
    endif;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Link engine
-- ----------------------------------------------------------------------------

-- The task word is written by its init, which waits in its macro's queue.
ruleset t : TaskId do
  rule "task table init"
    init_due[t]
  ==>
  begin
    assert task_word[t].state = ST_FREE "init of a word in use";
    task_word[t].state := ST_LINKING;
    task_word[t].count := 1;
    task_word[t].gen := tracker[t].gen;
    task_word[t].head_valid := false;
    undefine task_word[t].head;
    undefine task_word[t].tail;
    init_due[t] := false;
  end;
endruleset;

procedure check_record(r : LinkRec);
var
  s : TaskId;
begin
  s := r.succ_id;
  assert tracker[s].busy & tracker[s].open > 0 & tracker[s].gen = r.succ_gen "record for a task that is not linking";
  assert init_due[s] | (task_word[s].state = ST_LINKING & task_word[s].gen = r.succ_gen) "record does not match its task word";
end;

procedure close_open(s : TaskId);
begin
  tracker[s].open := tracker[s].open - 1;
end;

-- A record without a predecessor is the last of its lookup and closes it at
-- once. Other records go to the lane of their predecessor. Each one taken
-- without last holds the lookup open until it is resolved.
ruleset b : BankId do
  rule "link engine take"
    chan_count[b] > 0 & (!chan[b][0].pred_valid | lane_count[lane_of(chan[b][0])] < LANE_DEPTH)
  ==>
  var
    r : LinkRec;
    l : Lane;
  begin
    r := chan[b][0];
    for i : 0..CHAN_DEPTH-1 do
      if i + 1 < chan_count[b] then
        chan[b][i] := chan[b][i+1];
      else
        undefine chan[b][i];
      endif;
    endfor;
    chan_count[b] := chan_count[b] - 1;
    check_record(r);

    if !r.pred_valid then
      assert r.last "record without a predecessor before the last";
      close_open(r.succ_id);
    else
      assert !(r.pred_id = r.succ_id & r.pred_gen = r.succ_gen) "task names itself as predecessor";
      l := lane_of(r);
      lane[l][lane_count[l]] := r;
      lane_count[l] := lane_count[l] + 1;
      if !r.last & !BUG_LAST_ONLY then
        tracker[r.succ_id].open := tracker[r.succ_id].open + 1;
      endif;
    endif;
  end;
endruleset;

-- A lane sends its head with a reserved node. With no node left, one append
-- goes alone without one, and nothing else is sent until it has resolved. A
-- record sent back may go again the same way, because its predecessor can
-- complete without freeing a node. Appends wait for the inits of both tasks.
ruleset l : Lane do
  rule "link engine send"
    head_valid(l) & !request[l].valid & !probe_in_flight() &
    write_count + appends_in_flight() < WRITE_DEPTH &
    (BUG_NO_INIT_WAIT | head_initialized(l)) &
    (offered_node(l) != -1 |
     (appends_in_flight() = 0 & (l = 0 | !head_valid(0)) &
      (BUG_REPLAY_WAITS -> !replay_valid[0] & !replay_valid[1])))
  ==>
  var
    n : NodeRef;
  begin
    request[l].valid := true;
    request[l].rec := lane_head(l);
    n := offered_node(l);
    if n != -1 then
      request[l].node_valid := true;
      request[l].node := n;
    else
      request[l].node_valid := false;
      undefine request[l].node;
    endif;
    if replay_valid[l] then
      replay_valid[l] := false;
      undefine replay[l];
    else
      for i : 0..LANE_DEPTH-1 do
        if i + 1 < lane_count[l] then
          lane[l][i] := lane[l][i+1];
        else
          undefine lane[l][i];
        endif;
      endfor;
      lane_count[l] := lane_count[l] - 1;
    endif;
  end;
endruleset;

-- Append at the predecessor's word. A live word takes the reserved node as
-- its new tail and returns the old one. A walking or reused word rejects the
-- record, and the reserved node stays free.
ruleset l : Lane do
  rule "task table append"
    request[l].valid & !result[l].valid
  ==>
  var
    r : LinkRec;
    p : TaskId;
    n : NodeIdx;
  begin
    r := request[l].rec;
    p := r.pred_id;
    result[l].valid := true;
    result[l].rec := r;
    result[l].probe := !request[l].node_valid;
    result[l].has_tail := false;
    undefine result[l].node;
    undefine result[l].tail;
    if !pred_linkable(p, r.pred_gen) then
      result[l].outcome := OUT_REJECT;
    elsif !request[l].node_valid then
      result[l].outcome := OUT_RETRY;
    else
      n := request[l].node;
      result[l].outcome := OUT_OK;
      result[l].node := n;
      pool[n].used := true;
      pool[n].succ_id := r.succ_id;
      pool[n].succ_gen := r.succ_gen;
      pool[n].next_valid := false;
      undefine pool[n].next;
      if task_word[p].head_valid then
        assert pool[task_word[p].tail].used & !pool[task_word[p].tail].next_valid "tail node is not the end of its list";
        pool[task_word[p].tail].next_valid := true;
        pool[task_word[p].tail].next := n;
        result[l].has_tail := true;
        result[l].tail := task_word[p].tail;
      else
        task_word[p].head_valid := true;
        task_word[p].head := n;
      endif;
      task_word[p].tail := n;
    endif;
    request[l].valid := false;
    undefine request[l].rec;
    request[l].node_valid := false;
    undefine request[l].node;
  end;
endruleset;

-- The lane resolves the result. A link queues its two pool writes, and a
-- record sent without a node is sent again ahead of the lane.
ruleset l : Lane do
  rule "link engine result"
    result[l].valid
  ==>
  var
    r : LinkRec;
    s : TaskId;
  begin
    r := result[l].rec;
    s := r.succ_id;
    check_record(r);
    switch result[l].outcome
    case OUT_RETRY:
      assert !replay_valid[l] "second record sent back in one lane";
      replay_valid[l] := true;
      replay[l] := r;
    case OUT_OK:
      assert write_count < WRITE_DEPTH "pool write queue overflow";
      writes[write_count].pred := r.pred_id;
      writes[write_count].node := result[l].node;
      writes[write_count].node_due := true;
      writes[write_count].tail_due := result[l].has_tail;
      if result[l].has_tail then
        writes[write_count].tail := result[l].tail;
      else
        undefine writes[write_count].tail;
      endif;
      write_count := write_count + 1;
      tracker[s].links := tracker[s].links + 1;
      if r.last | !BUG_LAST_ONLY then
        close_open(s);
      endif;
    else
      if r.last | !BUG_LAST_ONLY then
        close_open(s);
      endif;
    endswitch;
    result[l].valid := false;
    undefine result[l].rec;
    undefine result[l].outcome;
    result[l].probe := false;
    undefine result[l].node;
    result[l].has_tail := false;
    undefine result[l].tail;
  end;
endruleset;

-- Each pool macro takes its oldest queued write, so the writes of one node
-- are done in queue order.
function write_ahead(i : 0..WRITE_DEPTH-1; n : NodeIdx) : boolean;
begin
  for j : 0..WRITE_DEPTH-1 do
    if j < i then
      if (writes[j].node_due & writes[j].node = n) | (writes[j].tail_due & writes[j].tail = n) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

ruleset i : 0..WRITE_DEPTH-1; old : boolean do
  rule "pool write"
    i < write_count &
    (old -> writes[i].tail_due & (BUG_WRITE_ORDER | !write_ahead(i, writes[i].tail))) &
    (!old -> writes[i].node_due & (BUG_WRITE_ORDER | !write_ahead(i, writes[i].node)))
  ==>
  var
    n : NodeIdx;
  begin
    if old then
      n := writes[i].tail;
      assert pool[n].used "pool write to a free node";
      pool[n].written_next := true;
      pool[n].written_to := writes[i].node;
      writes[i].tail_due := false;
      undefine writes[i].tail;
    else
      n := writes[i].node;
      assert pool[n].used "pool write to a free node";
      pool[n].written := true;
      pool[n].written_next := false;
      undefine pool[n].written_to;
      writes[i].node_due := false;
    endif;

    -- entry done
    if !writes[i].node_due & !writes[i].tail_due then
      for j : 0..WRITE_DEPTH-1 do
        if j >= i & j + 1 < write_count then
          writes[j] := writes[j+1];
        elsif j >= i then
          undefine writes[j];
        endif;
      endfor;
      write_count := write_count - 1;
    endif;
  end;
endruleset;

-- token removal once the open count is zero and the init is written
ruleset t : TaskId do
  rule "link engine token"
    tracker[t].busy & tracker[t].open = 0 & !init_due[t]
  ==>
  begin
    assert task_word[t].state = ST_LINKING "token for a task that is not linking";
    if BUG_NO_TOKEN then
      task_word[t].count := task_word[t].count + tracker[t].links;
    else
      task_word[t].count := task_word[t].count + tracker[t].links - 1;
    endif;
    if task_word[t].count = 0 then
      task_word[t].state := ST_READY;
      enqueue_ready(t);
    elsif task_word[t].state = ST_LINKING then
      task_word[t].state := ST_WAITING;
    endif;
    tracker[t].busy := false;
    undefine tracker[t].gen;
    tracker[t].open := 0;
    tracker[t].links := 0;
  end;
endruleset;

-- ----------------------------------------------------------------------------
-- Dispatch
-- ----------------------------------------------------------------------------

rule "dispatch"
  ready_count > 0
==>
var
  t : TaskId;
begin
  t := ready_queue[0];
  for i : 0..NUM_IDS-1 do
    if i + 1 < ready_count then
      ready_queue[i] := ready_queue[i+1];
    else
      undefine ready_queue[i];
    endif;
  endfor;
  ready_count := ready_count - 1;

  assert task_word[t].state = ST_READY "dispatch of a task that is not ready";
  for u : TaskId do
    if u != t & task_busy[u] & !ghost_done[u] & older(u, t) then
      assert conflicts(u, t) = 0 "task dispatched before an earlier conflicting task completed";
    endif;
  endfor;
  task_word[t].state := ST_DISPATCHED;
  dispatched[t] := true;
end;

-- ----------------------------------------------------------------------------
-- Completion walker
-- ----------------------------------------------------------------------------

ruleset t : TaskId do
  rule "completion"
    walk_state = WALK_IDLE & dispatched[t]
  ==>
  begin
    dispatched[t] := false;
    ghost_done[t] := true;
    walk_state := WALK_START;
    walk_id := t;
  end;
endruleset;

rule "walk start"
  walk_state = WALK_START
==>
var
  t : TaskId;
begin
  t := walk_id;
  assert task_word[t].state = ST_DISPATCHED "walk of a task that is not dispatched";
  task_word[t].state := ST_WALKING;
  task_active[t] := false;
  if task_word[t].head_valid then
    walk_state := WALK_NODES;
    walk_cur := task_word[t].head;
    walk_tail := task_word[t].tail;
  else
    task_word[t].state := ST_FREE;
    task_busy[t] := false;
    forget(t);
    walk_state := WALK_IDLE;
    undefine walk_id;
  endif;
  task_word[t].head_valid := false;
  undefine task_word[t].head;
  undefine task_word[t].tail;
end;

-- The walker reads a list only after its queued pool writes are done.
rule "walk node"
  walk_state = WALK_NODES & (BUG_WALK_NO_WAIT | !list_write_pending(walk_id))
==>
var
  n : NodeIdx;
  s : TaskId;
  t : TaskId;
begin
  n := walk_cur;
  t := walk_id;
  assert pool[n].used "walk reads a free node";
  assert pool[n].written "walk reads a node before its write";
  s := pool[n].succ_id;
  assert task_word[s].gen = pool[n].succ_gen &
         (task_word[s].state = ST_LINKING | task_word[s].state = ST_WAITING) "decrement for a task that is not waiting";

  -- decrement, release at zero once the token is gone
  task_word[s].count := task_word[s].count - 1;
  if task_word[s].count = 0 & task_word[s].state = ST_WAITING then
    task_word[s].state := ST_READY;
    enqueue_ready(s);
  endif;

  if n = walk_tail then
    walk_state := WALK_IDLE;
    undefine walk_id;
    undefine walk_cur;
    undefine walk_tail;
    task_word[t].state := ST_FREE;
    task_busy[t] := false;
    forget(t);
  else
    assert pool[n].written_next "list ends before its tail";
    walk_cur := pool[n].written_to;
  endif;
  pool[n].used := false;
  undefine pool[n].succ_id;
  undefine pool[n].succ_gen;
  pool[n].next_valid := false;
  undefine pool[n].next;
  pool[n].written := false;
  pool[n].written_next := false;
  undefine pool[n].written_to;
end;

-- ----------------------------------------------------------------------------
-- Reset
-- ----------------------------------------------------------------------------

startstate
begin
  alloc_ptr := 0;
  alloc_epoch := 0;
  for t : TaskId do
    task_busy[t] := false;
    task_active[t] := false;
    dispatched[t] := false;
    ghost_done[t] := false;
    for a : Addr do
      ghost_mode[t][a] := MODE_NONE;
    endfor;
    tracker[t].busy := false;
    tracker[t].open := 0;
    tracker[t].links := 0;
    init_due[t] := false;
    task_word[t].state := ST_FREE;
    task_word[t].count := 0;
    task_word[t].gen := 0;
    task_word[t].head_valid := false;
  endfor;
  for b : BankId do
    fifo_count[b] := 0;
    chan_count[b] := 0;
    for w : WordIdx do
      release_word(b, w);
      bank[b][w].ch_valid := false;
      undefine bank[b][w].chain;
    endfor;
  endfor;
  for n : NodeIdx do
    pool[n].used := false;
    pool[n].next_valid := false;
    pool[n].written := false;
    pool[n].written_next := false;
  endfor;
  for l : Lane do
    lane_count[l] := 0;
    replay_valid[l] := false;
    request[l].valid := false;
    request[l].node_valid := false;
    result[l].valid := false;
    result[l].probe := false;
    result[l].has_tail := false;
  endfor;
  write_count := 0;
  ready_count := 0;
  walk_state := WALK_IDLE;
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- links from list owners and from the walk in progress, per node
function node_refs(n : NodeIdx) : 0..NUM_IDS+1;
var
  c    : 0..NUM_IDS+1;
  i    : NodeIdx;
  more : boolean;
  k    : 0..NUM_NODES+1;
begin
  c := 0;
  for t : TaskId do
    if task_word[t].state != ST_FREE & task_word[t].state != ST_WALKING & task_word[t].head_valid then
      i := task_word[t].head;
      more := true;
      k := 0;
      while more do
        if i = n then
          c := c + 1;
        endif;
        k := k + 1;
        if k > NUM_NODES then
          return NUM_IDS + 1;
        endif;
        if i = task_word[t].tail then
          more := false;
        elsif pool[i].next_valid then
          i := pool[i].next;
        else
          return NUM_IDS + 1;
        endif;
      endwhile;
    endif;
  endfor;
  if walk_state = WALK_NODES then
    i := walk_cur;
    more := true;
    k := 0;
    while more do
      if i = n then
        c := c + 1;
      endif;
      k := k + 1;
      if k > NUM_NODES then
        return NUM_IDS + 1;
      endif;
      if i = walk_tail then
        more := false;
      elsif pool[i].next_valid then
        i := pool[i].next;
      else
        return NUM_IDS + 1;
      endif;
    endwhile;
  endif;
  return c;
end;

-- list owner of a node, -1 for the walk in progress
function node_owner(n : NodeIdx) : -1..NUM_IDS-1;
var
  i    : NodeIdx;
  more : boolean;
begin
  for t : TaskId do
    if task_word[t].state != ST_FREE & task_word[t].state != ST_WALKING & task_word[t].head_valid then
      i := task_word[t].head;
      more := true;
      while more do
        if i = n then
          return t;
        endif;
        if i = task_word[t].tail then
          more := false;
        else
          i := pool[i].next;
        endif;
      endwhile;
    endif;
  endfor;
  return -1;
end;

function links_to(t : TaskId) : 0..NUM_NODES;
var
  c : 0..NUM_NODES;
begin
  c := 0;
  for n : NodeIdx do
    if pool[n].used then
      if pool[n].succ_id = t & pool[n].succ_gen = task_word[t].gen then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- links made in the task table whose result the lane has not taken
function links_returning(t : TaskId) : 0..2;
var
  c : 0..2;
begin
  c := 0;
  for l : Lane do
    if result[l].valid & result[l].outcome = OUT_OK then
      if result[l].rec.succ_id = t then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- references to one overflow word from chains and reader lists
function word_refs(b : BankId; x : WordIdx) : 0..NUM_WORDS+1;
var
  c : 0..NUM_WORDS+1;
begin
  c := 0;
  for w : WordIdx do
    if bank[b][w].ch_valid & bank[b][w].chain = x then
      c := c + 1;
    endif;
    if bank[b][w].used & !bank[b][w].is_node & bank[b][w].rd_valid then
      if bank[b][w].rd_head = x then
        c := c + 1;
      endif;
    endif;
    if bank[b][w].used & bank[b][w].is_node & bank[b][w].next_valid then
      if bank[b][w].next = x then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- links in one live list that name one live task
function links_between(p : TaskId; s : TaskId) : 0..NUM_NODES;
var
  c    : 0..NUM_NODES;
  i    : NodeIdx;
  more : boolean;
begin
  c := 0;
  if task_word[p].state = ST_FREE | task_word[p].state = ST_WALKING | !task_word[p].head_valid |
     task_word[s].state = ST_FREE | p = s then
    return 0;
  endif;
  i := task_word[p].head;
  more := true;
  while more do
    if pool[i].succ_id = s & pool[i].succ_gen = task_word[s].gen then
      c := c + 1;
    endif;
    if i = task_word[p].tail then
      more := false;
    else
      i := pool[i].next;
    endif;
  endwhile;
  return c;
end;

-- every live reader of an entry reads its address
function readers_match(b : BankId; e : WordIdx) : boolean;
var
  w    : WordIdx;
  more : boolean;
begin
  more := bank[b][e].rd_valid;
  if more then
    w := bank[b][e].rd_head;
  endif;
  while more do
    if ref_live(bank[b][w].rd_id, bank[b][w].rd_gen) then
      if ghost_mode[bank[b][w].rd_id][bank[b][e].tag] != MODE_IN then
        return false;
      endif;
    endif;
    more := bank[b][w].next_valid;
    if more then
      w := bank[b][w].next;
    endif;
  endwhile;
  return true;
end;

invariant "every used node is in exactly one list, every free node in none and reserved once at most"
  forall n : NodeIdx do
    (pool[n].used -> node_refs(n) = 1 & node_reserved(n) = 0) &
    (!pool[n].used -> node_refs(n) = 0 & node_reserved(n) <= 1)
  endforall;

invariant "a node without pending writes holds its link"
  forall n : NodeIdx do
    (pool[n].used & !node_write_pending(n)) ->
      (pool[n].written & pool[n].written_next = pool[n].next_valid &
       (pool[n].next_valid -> pool[n].written_to = pool[n].next))
  endforall;

invariant "every used overflow word is linked once, every free one never"
  forall b : BankId do
    forall w : WordIdx do
      w >= NUM_HOME -> (bank[b][w].used -> word_refs(b, w) = 1) & (!bank[b][w].used -> word_refs(b, w) = 0)
    endforall
  endforall;

invariant "one entry per address"
  forall b : BankId do
    forall w : WordIdx do
      forall x : WordIdx do
        (w != x & bank[b][w].used & bank[b][x].used & !bank[b][w].is_node & !bank[b][x].is_node) ->
          bank[b][w].tag != bank[b][x].tag
      endforall
    endforall
  endforall;

invariant "count equals the links still to be walked"
  forall t : TaskId do
    (task_word[t].state = ST_LINKING ->
       task_word[t].count + tracker[t].links + links_returning(t) - 1 = links_to(t)) &
    (task_word[t].state = ST_WAITING -> task_word[t].count = links_to(t) & task_word[t].count > 0) &
    ((task_word[t].state = ST_READY | task_word[t].state = ST_DISPATCHED) ->
       task_word[t].count = 0 & links_to(t) = 0)
  endforall;

invariant "a link joins an earlier task to a later conflicting one"
  forall n : NodeIdx do
    pool[n].used -> (node_owner(n) = -1 |
      (older(node_owner(n), pool[n].succ_id) & conflicts(node_owner(n), pool[n].succ_id) > 0))
  endforall;

invariant "no more links between two tasks than common addresses"
  forall p : TaskId do
    forall s : TaskId do
      links_between(p, s) <= conflicts(p, s)
    endforall
  endforall;

invariant "live references name tasks with the matching mode"
  forall b : BankId do
    forall w : WordIdx do
      (bank[b][w].used & !bank[b][w].is_node) -> readers_match(b, w) &
      (bank[b][w].wr_valid | bank[b][w].rd_valid) &
      (bank[b][w].inline_reader -> bank[b][w].wr_valid) &
      (bank[b][w].wr_valid ->
         (ref_live(bank[b][w].wr_id, bank[b][w].wr_gen) ->
            (bank[b][w].inline_reader -> ghost_mode[bank[b][w].wr_id][bank[b][w].tag] = MODE_IN) &
            (!bank[b][w].inline_reader -> is_write(ghost_mode[bank[b][w].wr_id][bank[b][w].tag]))))
    endforall
  endforall;

invariant "busy identifiers and task words agree"
  forall t : TaskId do
    (task_busy[t] = (init_due[t] | task_word[t].state != ST_FREE)) &
    (init_due[t] -> task_word[t].state = ST_FREE & tracker[t].busy) &
    (tracker[t].busy = (init_due[t] | task_word[t].state = ST_LINKING)) &
    (dispatched[t] -> task_word[t].state = ST_DISPATCHED)
  endforall;

liveness "everything returns to free"
  !CHECK_LIVENESS | all_free();
