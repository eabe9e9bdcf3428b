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
  NUM_DESC    : 16;
  MAX_LINKS   : 4;

  -- Set one of these to true to build a known-bad variant.
  BUG_NO_CHAIN_SEARCH : false;
  BUG_NO_WALKING_SKIP : false;
  BUG_NO_TOKEN        : false;
  BUG_NO_GEN_GUARD    : false;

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

  Mode      : enum { MODE_NONE, MODE_IN, MODE_OUT, MODE_INOUT };
  TaskState : enum { ST_FREE, ST_LINKING, ST_WAITING, ST_READY, ST_DISPATCHED, ST_WALKING };
  WalkState : enum { WALK_IDLE, WALK_START, WALK_NODES };

  -- address entry or reader node, one word of a bank
  BankWord : record
    used       : boolean;
    is_node    : boolean;
    tag        : Addr;
    wr_valid   : boolean;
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

  PoolNode : record
    used       : boolean;
    succ_id    : TaskId;
    succ_gen   : Gen;
    next_valid : boolean;
    next       : NodeIdx;
  end;

  Tracker : record
    busy    : boolean;
    pending : 0..NUM_ADDRS;
    links   : Links;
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

  -- link engine, task table, pool
  tracker     : array [TaskId] of Tracker;
  task_word   : array [TaskId] of TaskWord;
  pool        : array [NodeIdx] of PoolNode;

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
      switch code % 4
        case 0: return MODE_NONE;
        case 1: return MODE_IN;
        case 2: return MODE_OUT;
        else    return MODE_INOUT;
      endswitch;
    endif;
    code := code / 4;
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

function first_free_node() : NodeRef;
begin
  for i : NodeIdx do
    if !pool[i].used then
      return i;
    endif;
  endfor;
  return -1;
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
        if chan[b][i].pred_valid & chan[b][i].pred_id = id & chan[b][i].pred_gen = gen then
          return true;
        endif;
      endif;
    endfor;
  endfor;
  return false;
end;

-- every dispatch and walk resource back to free, and every table empty
function all_free() : boolean;
begin
  for t : TaskId do
    if task_busy[t] | tracker[t].busy | dispatched[t] then
      return false;
    endif;
  endfor;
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

    -- task word and tracker
    task_word[id].state := ST_LINKING;
    task_word[id].count := 1;
    task_word[id].gen := gen;
    task_word[id].head_valid := false;
    undefine task_word[id].head;
    undefine task_word[id].tail;
    tracker[id].busy := true;
    tracker[id].pending := n;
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

-- words and record slots that the head lookup needs before it starts
function lookup_can_start(b : BankId) : boolean;
var
  l       : Lookup;
  e       : WordRef;
  words   : 0..2;
  records : 0..NUM_OVF+1;
begin
  l := fifo[b][0];
  e := find_entry(b, l.addr);
  words := 0;
  if e = -1 & bank[b][home_of(l.addr)].used then
    words := words + 1;
  endif;
  if !l.is_write then
    words := words + 1;
    records := 1;
  elsif e = -1 then
    records := 1;
  else
    records := reader_count(b, e);
    if bank[b][e].wr_valid then
      records := records + 1;
    endif;
    if records = 0 then
      records := 1;
    endif;
  endif;
  return words <= free_ovf_count(b) & chan_count[b] + records <= CHAN_DEPTH;
end;

ruleset b : BankId do
  rule "bank lookup"
    fifo_count[b] > 0 & lookup_can_start(b)
  ==>
  var
    l     : Lookup;
    e     : WordRef;
    h     : WordIdx;
    w     : WordIdx;
    node  : WordIdx;
    more  : boolean;
    sent  : boolean;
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

    -- find or allocate the entry
    e := find_entry(b, l.addr);
    h := home_of(l.addr);
    if e = -1 then
      if !bank[b][h].used then
        e := h;
      else
        e := first_free_ovf(b);
        bank[b][e].ch_valid := bank[b][h].ch_valid;
        if bank[b][h].ch_valid then
          bank[b][e].chain := bank[b][h].chain;
        else
          undefine bank[b][e].chain;
        endif;
        bank[b][h].ch_valid := true;
        bank[b][h].chain := e;
      endif;
      clear_word(b, e);
      bank[b][e].used := true;
      bank[b][e].tag := l.addr;
    endif;

    if !l.is_write then
      -- reader pushes a node
      if bank[b][e].wr_valid then
        emit(b, l, true, bank[b][e].wr_id, bank[b][e].wr_gen, true);
      else
        emit(b, l, false, 0, 0, true);
      endif;
      node := first_free_ovf(b);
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
    else
      -- writer takes the reader list
      sent := false;
      more := bank[b][e].rd_valid;
      if bank[b][e].wr_valid then
        emit(b, l, true, bank[b][e].wr_id, bank[b][e].wr_gen, !more);
        sent := true;
      endif;
      if more then
        w := bank[b][e].rd_head;
      endif;
      while more do
        more := bank[b][w].next_valid;
        emit(b, l, true, bank[b][w].rd_id, bank[b][w].rd_gen, !more);
        sent := true;
        node := w;
        if more then
          w := bank[b][w].next;
        endif;
        release_word(b, node);
      endwhile;
      if !sent then
        emit(b, l, false, 0, 0, true);
      endif;
      bank[b][e].wr_valid := true;
      bank[b][e].wr_id := l.id;
      bank[b][e].wr_gen := l.gen;
      bank[b][e].rd_valid := false;
      undefine bank[b][e].rd_head;
    endif;
  end;
endruleset;

-- A sweeper visit cleans one entry. It may take any bank cycle, so every
-- order of visits against lookups is explored.
function entry_dirty(b : BankId; e : WordIdx) : boolean;
var
  w    : WordIdx;
  more : boolean;
begin
  if !bank[b][e].used | bank[b][e].is_node then
    return false;
  endif;
  if bank[b][e].wr_valid then
    if !ref_live(bank[b][e].wr_id, bank[b][e].wr_gen) then
      return true;
    endif;
  elsif !bank[b][e].rd_valid then
    return true;
  endif;
  more := bank[b][e].rd_valid;
  if more then
    w := bank[b][e].rd_head;
  endif;
  while more do
    if !ref_live(bank[b][w].rd_id, bank[b][w].rd_gen) then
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
    -- dead writer
    if bank[b][e].wr_valid then
      if !ref_live(bank[b][e].wr_id, bank[b][e].wr_gen) then
        bank[b][e].wr_valid := false;
        undefine bank[b][e].wr_id;
        undefine bank[b][e].wr_gen;
      endif;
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
      if !ref_live(bank[b][w].rd_id, bank[b][w].rd_gen) then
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

function record_needs_node(b : BankId) : boolean;
begin
  if !chan[b][0].pred_valid then
    return false;
  endif;
  return pred_linkable(chan[b][0].pred_id, chan[b][0].pred_gen);
end;

ruleset b : BankId do
  rule "link engine record"
    chan_count[b] > 0 & (!record_needs_node(b) | free_node_count() > 0)
  ==>
  var
    r : LinkRec;
    p : TaskId;
    s : TaskId;
    n : NodeIdx;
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

    s := r.succ_id;
    assert tracker[s].busy & tracker[s].pending > 0 "record for a task that is not linking";
    assert task_word[s].state = ST_LINKING & task_word[s].gen = r.succ_gen "record does not match its task word";

    if r.pred_valid then
      p := r.pred_id;
      assert !(p = s & r.pred_gen = r.succ_gen) "task names itself as predecessor";
      if pred_linkable(p, r.pred_gen) then
        -- append to the tail, no pool read
        n := first_free_node();
        pool[n].used := true;
        pool[n].succ_id := s;
        pool[n].succ_gen := r.succ_gen;
        pool[n].next_valid := false;
        undefine pool[n].next;
        if task_word[p].head_valid then
          assert pool[task_word[p].tail].used & !pool[task_word[p].tail].next_valid "tail node is not the end of its list";
          pool[task_word[p].tail].next_valid := true;
          pool[task_word[p].tail].next := n;
        else
          task_word[p].head_valid := true;
          task_word[p].head := n;
        endif;
        task_word[p].tail := n;
        tracker[s].links := tracker[s].links + 1;
      endif;
    endif;

    if r.last then
      tracker[s].pending := tracker[s].pending - 1;
    endif;
  end;
endruleset;

-- token removal after the last lookup result
ruleset t : TaskId do
  rule "link engine token"
    tracker[t].busy & tracker[t].pending = 0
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
    tracker[t].pending := 0;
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

rule "walk node"
  walk_state = WALK_NODES
==>
var
  n : NodeIdx;
  s : TaskId;
  t : TaskId;
begin
  n := walk_cur;
  t := walk_id;
  assert pool[n].used "walk reads a free node";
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
    assert pool[n].next_valid "list ends before its tail";
    walk_cur := pool[n].next;
  endif;
  pool[n].used := false;
  undefine pool[n].succ_id;
  undefine pool[n].succ_gen;
  pool[n].next_valid := false;
  undefine pool[n].next;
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
    tracker[t].pending := 0;
    tracker[t].links := 0;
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
  endfor;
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

invariant "every used node is in exactly one list, every free node in none"
  forall n : NodeIdx do
    pool[n].used -> node_refs(n) = 1
  endforall &
  forall n : NodeIdx do
    !pool[n].used -> node_refs(n) = 0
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
       task_word[t].count + tracker[t].links - 1 = links_to(t)) &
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
      (bank[b][w].wr_valid ->
         (ref_live(bank[b][w].wr_id, bank[b][w].wr_gen) -> is_write(ghost_mode[bank[b][w].wr_id][bank[b][w].tag])))
    endforall
  endforall;

invariant "busy identifiers and task words agree"
  forall t : TaskId do
    (task_busy[t] = (task_word[t].state != ST_FREE)) &
    (tracker[t].busy = (task_word[t].state = ST_LINKING)) &
    (dispatched[t] -> task_word[t].state = ST_DISPATCHED)
  endforall;

liveness "everything returns to free"
  all_free();
