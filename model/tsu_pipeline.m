-- ----------------------------------------------------------------------------
-- tsu_pipeline.m : bank, link and task table pipelines by cycle
-- ----------------------------------------------------------------------------

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  NUM_IDS     : 2;
  NUM_GENS    : 2;
  NUM_ADDRS   : 2;
  NUM_HOME    : 1;
  NUM_OVF     : 3;
  NUM_NODES   : 2;
  -- The runs are cut down to finish in time. The sweeper takes every idle
  -- bank cycle with nothing queued. While lookups wait it may take a cycle
  -- or not, and in the liveness run it takes one only while no overflow
  -- word is free.
  CHECK_LIVENESS : false;

  FIFO_DEPTH  : 2;
  CHAN_DEPTH  : 1;
  LANE_DEPTH  : 1;
  NUM_DESC    : 9;
  MAX_LINKS   : 4;
  MAX_OPEN    : 5;

  -- Set one of these to true to build a known-bad variant.
  BUG_NO_FORWARD      : false;
  BUG_NO_WALKING_SKIP : false;
  BUG_NO_TOKEN        : false;
  BUG_LAST_ONLY       : false;
  BUG_NO_TAKING       : false;
  BUG_REUSE_LIVE_HEAD     : false;
  BUG_WRITER_SKIPS_INLINE : false;
  BUG_INLINE_OVERWRITE    : false;
  BUG_SWEEP_LIVE_INLINE   : false;
  BUG_TAKEOVER_LIVE       : false;

  NUM_WORDS   : NUM_HOME + NUM_OVF;
  NO_DESC     : NUM_DESC;

type
  TaskId    : 0..NUM_IDS-1;
  Gen       : 0..NUM_GENS-1;
  Addr      : 0..NUM_ADDRS-1;
  WordIdx   : 0..NUM_WORDS-1;
  WordRef   : -1..NUM_WORDS-1;
  NodeIdx   : 0..NUM_NODES-1;
  DescCode  : 0..NUM_DESC-1;
  DescInput : 0..NUM_DESC;
  CmplInput : 0..NUM_IDS;
  Count     : -MAX_LINKS..MAX_LINKS+1;
  Links     : 0..MAX_LINKS;

  -- Task-table macros and append lanes, one identifier in each. Each pool
  -- macro holds one node.
  Macro     : 0..1;
  MacroFlags: array [Macro] of boolean;
  NodeFlags : array [NodeIdx] of boolean;
  IdFlags   : array [TaskId] of boolean;

  Mode      : enum { MODE_NONE, MODE_IN, MODE_OUT, MODE_INOUT };
  TaskState : enum { ST_FREE, ST_LINKING, ST_WAITING, ST_READY, ST_WALKING };
  BankState : enum { BK_IDLE, BK_SEARCH, BK_HEAD, BK_PEEK, BK_WRITE, BK_READERS };
  TrackState: enum { TR_FREE, TR_LOOKUP, TR_TOKEN };
  OpKind    : enum { OP_INIT, OP_APPEND, OP_TOKEN, OP_WALK, OP_DEC };
  WalkState : enum { WK_IDLE, WK_START, WK_WAIT, WK_NODES };
  Outcome   : enum { OUT_OK, OUT_REJECT, OUT_RETRY };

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
    tail_id    : TaskId;
    tail_gen   : Gen;
  end;

  PoolNode : record
    used       : boolean;
    succ_id    : TaskId;
    succ_gen   : Gen;
    next_valid : boolean;
    next       : NodeIdx;
  end;

  Tracker : record
    state   : TrackState;
    gen     : Gen;
    open    : 0..MAX_OPEN;
    links   : Links;
    init    : boolean;
  end;

  -- task table operation on word id
  TableOp : record
    valid      : boolean;
    kind       : OpKind;
    id         : TaskId;
    gen        : Gen;
    rec        : LinkRec;
    node_valid : boolean;
    node       : NodeIdx;
  end;

  -- append result, resolved by its lane in the next cycle
  Result : record
    valid   : boolean;
    rec     : LinkRec;
    outcome : Outcome;
    probe   : boolean;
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

  -- bank queue, macro and lookup registers
  fifo        : array [0..FIFO_DEPTH-1] of Lookup;
  fifo_count  : 0..FIFO_DEPTH;
  bank        : array [WordIdx] of BankWord;
  bk_state    : BankState;
  bk_lookup   : Lookup;
  bk_cur      : WordIdx;
  bk_rdata    : BankWord;
  bk_spot     : WordRef;
  bk_entry    : WordIdx;
  bk_sent     : boolean;

  -- bank to link engine
  chan        : array [0..CHAN_DEPTH-1] of LinkRec;
  chan_count  : 0..CHAN_DEPTH;

  -- link engine: tracker, init queues, lanes, token pick, node offers
  tracker     : array [TaskId] of Tracker;
  init_due    : array [TaskId] of boolean;
  lane        : array [Macro] of array [0..LANE_DEPTH-1] of LinkRec;
  lane_count  : array [Macro] of 0..LANE_DEPTH;
  replay_valid: array [Macro] of boolean;
  replay      : array [Macro] of LinkRec;
  result      : array [Macro] of Result;
  pick_valid  : boolean;
  pick_id     : TaskId;
  offer       : NodeFlags;
  turn        : boolean;

  -- task table macros, modify stages, forwarded writes
  task_word   : array [TaskId] of TaskWord;
  tt_op       : array [Macro] of TableOp;
  tt_rdata    : array [Macro] of TaskWord;
  tt_fwd      : array [Macro] of boolean;
  tt_fwd_id   : array [Macro] of TaskId;
  tt_fwd_word : array [Macro] of TaskWord;

  -- successor pool
  pool        : array [NodeIdx] of PoolNode;

  -- ready queue and dispatch
  ready_queue : array [0..NUM_IDS-1] of TaskId;
  ready_count : 0..NUM_IDS;
  dispatched  : array [TaskId] of boolean;

  -- walker
  wk_state    : WalkState;
  wk_id       : TaskId;
  wk_cur      : NodeIdx;
  wk_tail     : NodeIdx;
  wk_dec      : TableOp;

  -- reference ghost
  ghost_mode  : array [TaskId] of array [Addr] of Mode;
  ghost_done  : array [TaskId] of boolean;

-- ----------------------------------------------------------------------------
-- Functions
-- ----------------------------------------------------------------------------

function home_of(a : Addr) : WordIdx;
begin
  return a % NUM_HOME;
end;

function desc_mode(d : DescCode; a : Addr) : Mode;
var
  code : 0..NUM_DESC-1;
begin
  code := d;
  for i : Addr do
    if i = a then
      -- inout is out at the bank and the link engine, so it is left out
      switch code % 3
        case 0: return MODE_NONE;
        case 1: return MODE_IN;
        else    return MODE_OUT;
      endswitch;
    endif;
    code := code / 3;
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

function next_gen() : Gen;
begin
  if alloc_ptr = 0 then
    return alloc_epoch;
  else
    return (current_gen(alloc_ptr) + 1) % NUM_GENS;
  endif;
end;

function ref_live(id : TaskId; gen : Gen) : boolean;
begin
  return task_active[id] & gen = current_gen(id);
end;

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

function lookups_of(d : DescCode) : 0..NUM_ADDRS;
var
  n : 0..NUM_ADDRS;
begin
  n := 0;
  for a : Addr do
    if desc_mode(d, a) != MODE_NONE then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function free_ovf_count() : 0..NUM_OVF;
var
  n : 0..NUM_OVF;
begin
  n := 0;
  for w : WordIdx do
    if w >= NUM_HOME & !bank[w].used then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function first_free_ovf() : WordRef;
begin
  for w : WordIdx do
    if w >= NUM_HOME & !bank[w].used then
      return w;
    endif;
  endfor;
  return -1;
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


function macro_of(id : TaskId) : Macro;
begin
  return id % 2;
end;

-- lane of a record, the macro of its predecessor
function lane_of(r : LinkRec) : Macro;
begin
  return r.pred_id % 2;
end;

-- any reference to an identifier and generation in banks, queues and registers
function rec_names(r : LinkRec; id : TaskId; gen : Gen) : boolean;
begin
  return r.pred_valid & r.pred_id = id & r.pred_gen = gen;
end;

function ref_exists(id : TaskId; gen : Gen) : boolean;
begin
  for w : WordIdx do
    if bank[w].used then
      if bank[w].is_node then
        if bank[w].rd_id = id & bank[w].rd_gen = gen then
          return true;
        endif;
      elsif bank[w].wr_valid & bank[w].wr_id = id & bank[w].wr_gen = gen then
        return true;
      endif;
    endif;
  endfor;
  for i : 0..CHAN_DEPTH-1 do
    if i < chan_count then
      if rec_names(chan[i], id, gen) then
        return true;
      endif;
    endif;
  endfor;
  for l : Macro do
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
    if result[l].valid then
      if rec_names(result[l].rec, id, gen) then
        return true;
      endif;
    endif;
    if tt_op[l].valid & tt_op[l].kind = OP_APPEND then
      if rec_names(tt_op[l].rec, id, gen) then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Liveness as the bank sees it, from the flags at the start of the cycle
function live_at(active : IdFlags; id : TaskId; gen : Gen) : boolean;
begin
  return active[id] & gen = current_gen(id);
end;

function entry_live(active : IdFlags; x : BankWord) : boolean;
begin
  if !x.wr_valid then
    return false;
  endif;
  return live_at(active, x.wr_id, x.wr_gen);
end;

function node_live(active : IdFlags; x : BankWord) : boolean;
begin
  return live_at(active, x.rd_id, x.rd_gen);
end;

function sweep_ref(active : IdFlags; e : WordIdx) : boolean;
begin
  if !bank[e].wr_valid then
    return false;
  endif;
  return !entry_live(active, bank[e]) | (BUG_SWEEP_LIVE_INLINE & bank[e].inline_reader);
end;

function entry_dirty(active : IdFlags; e : WordIdx) : boolean;
var
  w    : WordIdx;
  more : boolean;
begin
  if !bank[e].used | bank[e].is_node then
    return false;
  endif;
  if sweep_ref(active, e) then
    return true;
  endif;
  more := bank[e].rd_valid;
  if more then
    w := bank[e].rd_head;
  endif;
  while more do
    if !node_live(active, bank[w]) then
      return true;
    endif;
    more := bank[w].next_valid;
    if more then
      w := bank[w].next;
    endif;
  endwhile;
  return false;
end;

function any_dirty(active : IdFlags) : WordRef;
begin
  for e : WordIdx do
    if entry_dirty(active, e) then
      return e;
    endif;
  endfor;
  return -1;
end;

function all_free() : boolean;
begin
  for t : TaskId do
    if task_busy[t] | tracker[t].state != TR_FREE | dispatched[t] | init_due[t] then
      return false;
    endif;
  endfor;
  for w : WordIdx do
    if bank[w].used then
      return false;
    endif;
  endfor;
  for l : Macro do
    if lane_count[l] != 0 | replay_valid[l] | result[l].valid | tt_op[l].valid then
      return false;
    endif;
  endfor;
  return fifo_count = 0 & chan_count = 0 & bk_state = BK_IDLE & !pick_valid &
         free_node_count() = NUM_NODES & ready_count = 0 &
         wk_state = WK_IDLE & !wk_dec.valid;
end;

-- ----------------------------------------------------------------------------
-- Table updates
-- ----------------------------------------------------------------------------

procedure clear_word(w : WordIdx);
begin
  bank[w].used := false;
  bank[w].is_node := false;
  undefine bank[w].tag;
  bank[w].wr_valid := false;
  bank[w].inline_reader := false;
  undefine bank[w].wr_id;
  undefine bank[w].wr_gen;
  bank[w].rd_valid := false;
  undefine bank[w].rd_head;
  undefine bank[w].rd_id;
  undefine bank[w].rd_gen;
  bank[w].next_valid := false;
  undefine bank[w].next;
end;

procedure release_word(w : WordIdx);
begin
  clear_word(w);
  if w >= NUM_HOME then
    bank[w].ch_valid := false;
    undefine bank[w].chain;
  endif;
end;

procedure clear_op(var op : TableOp);
begin
  op.valid := false;
  undefine op.kind;
  undefine op.id;
  undefine op.gen;
  undefine op.rec;
  op.node_valid := false;
  undefine op.node;
end;

procedure emit(l : Lookup; pv : boolean; pid : TaskId; pgen : Gen; last : boolean);
var
  r : LinkRec;
begin
  assert chan_count < CHAN_DEPTH "record channel overflow";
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
  chan[chan_count] := r;
  chan_count := chan_count + 1;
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


-- Sweeper visit, one entry per granted bank cycle. It runs only between
-- lookups, so it is atomic against the bank pipeline.
procedure sweep(e : WordIdx; active : IdFlags);
var
  w      : WordIdx;
  prev   : WordIdx;
  next_w : WordIdx;
  more   : boolean;
  first  : boolean;
begin
  if sweep_ref(active, e) then
    bank[e].wr_valid := false;
    bank[e].inline_reader := false;
    undefine bank[e].wr_id;
    undefine bank[e].wr_gen;
  endif;

  more := bank[e].rd_valid;
  first := true;
  if more then
    w := bank[e].rd_head;
  endif;
  while more do
    more := bank[w].next_valid;
    if more then
      next_w := bank[w].next;
    endif;
    if !node_live(active, bank[w]) then
      if first then
        bank[e].rd_valid := more;
        if more then
          bank[e].rd_head := next_w;
        else
          undefine bank[e].rd_head;
        endif;
      else
        bank[prev].next_valid := more;
        if more then
          bank[prev].next := next_w;
        else
          undefine bank[prev].next;
        endif;
      endif;
      release_word(w);
    else
      prev := w;
      first := false;
    endif;
    if more then
      w := next_w;
    endif;
  endwhile;

  if !bank[e].wr_valid & !bank[e].rd_valid then
    if e < NUM_HOME then
      clear_word(e);
    else
      w := home_of(bank[e].tag);
      while bank[w].chain != e do
        w := bank[w].chain;
      endwhile;
      bank[w].ch_valid := bank[e].ch_valid;
      if bank[e].ch_valid then
        bank[w].chain := bank[e].chain;
      else
        undefine bank[w].chain;
      endif;
      release_word(e);
    endif;
  endif;
end;

-- ----------------------------------------------------------------------------
-- Units, each evaluated once per cycle from the registers
-- ----------------------------------------------------------------------------

-- new entry in a word, its chain field kept
procedure fresh_entry(w : WordIdx; l : Lookup);
begin
  clear_word(w);
  bank[w].used := true;
  bank[w].tag := l.addr;
  bank[w].wr_valid := true;
  bank[w].inline_reader := !l.is_write;
  bank[w].wr_id := l.id;
  bank[w].wr_gen := l.gen;
end;

-- Reader node at the head of an entry's list. The word is taken and the
-- entry written in this cycle, and the node is written in the next.
procedure push_node(e : WordIdx; l : Lookup);
var
  node : WordRef;
begin
  node := first_free_ovf();
  assert node != -1 "reader node without a free word";
  clear_word(node);
  bank[node].used := true;
  bank[node].is_node := true;
  bank[node].rd_id := l.id;
  bank[node].rd_gen := l.gen;
  bank[node].next_valid := bank[e].rd_valid;
  if bank[e].rd_valid then
    bank[node].next := bank[e].rd_head;
  endif;
  bank[e].rd_valid := true;
  bank[e].rd_head := node;
  bk_state := BK_WRITE;
end;

-- new overflow entry at the end of the chain, pointer now, entry next cycle
procedure append_entry(w : WordIdx; l : Lookup);
var
  e : WordRef;
begin
  e := first_free_ovf();
  assert e != -1 "new entry without a free word";
  bank[w].ch_valid := true;
  bank[w].chain := e;
  bank[e].ch_valid := false;
  undefine bank[e].chain;
  fresh_entry(e, l);
  bk_state := BK_WRITE;
end;

procedure bank_done();
begin
  bk_state := BK_IDLE;
  undefine bk_lookup;
  undefine bk_cur;
  undefine bk_rdata;
  undefine bk_spot;
  undefine bk_entry;
  bk_sent := false;
end;

-- Bank, one lookup and one macro access at a time. Liveness is judged from
-- the flags at the start of the cycle in which the read data arrives.
procedure bank_cycle(sweep_slot : boolean; active : IdFlags);
var
  l        : Lookup;
  e        : WordIdx;
  w        : WordIdx;
  live     : boolean;
  reusable : boolean;
  more     : boolean;
  dirty    : WordRef;
begin
  switch bk_state
  case BK_IDLE:
    -- sweeper slot, or the home read of a lookup while a word is free
    dirty := any_dirty(active);
    if sweep_slot & dirty != -1 then
      sweep(dirty, active);
    elsif fifo_count > 0 & free_ovf_count() >= 1 then
      bk_lookup := fifo[0];
      for i : 0..FIFO_DEPTH-1 do
        if i + 1 < fifo_count then
          fifo[i] := fifo[i+1];
        else
          undefine fifo[i];
        endif;
      endfor;
      fifo_count := fifo_count - 1;
      bk_cur := home_of(bk_lookup.addr);
      bk_rdata := bank[bk_cur];
      bk_spot := -1;
      bk_sent := false;
      bk_state := BK_SEARCH;
    endif;

  case BK_SEARCH:
    l := bk_lookup;
    e := bk_cur;
    live := entry_live(active, bk_rdata);
    reusable := !bk_rdata.used | (!live & !bk_rdata.rd_valid);
    if bk_rdata.used & !bk_rdata.is_node & bk_rdata.tag = l.addr then
      if chan_count = CHAN_DEPTH then
        return;
      endif;
      if l.is_write then
        -- the live reference goes out, writer or inline reader alike
        more := bank[e].rd_valid;
        if live & !(BUG_WRITER_SKIPS_INLINE & bank[e].inline_reader) then
          emit(l, true, bank[e].wr_id, bank[e].wr_gen, !more);
          bk_sent := true;
        elsif !more then
          emit(l, false, 0, 0, true);
        endif;
        if more then
          bk_cur := bank[e].rd_head;
        endif;
        bank[e].wr_valid := true;
        bank[e].inline_reader := false;
        bank[e].wr_id := l.id;
        bank[e].wr_gen := l.gen;
        bank[e].rd_valid := false;
        undefine bank[e].rd_head;
        undefine bk_rdata;
        if more then
          bk_state := BK_READERS;
        else
          bank_done();
        endif;
      elsif !live | (BUG_INLINE_OVERWRITE & bank[e].inline_reader) then
        -- inline over a dead or missing reference, list kept
        emit(l, false, 0, 0, true);
        bank[e].wr_valid := true;
        bank[e].inline_reader := true;
        bank[e].wr_id := l.id;
        bank[e].wr_gen := l.gen;
        bank_done();
      elsif bank[e].inline_reader & bank[e].rd_valid then
        -- head node read behind a live inline reader
        emit(l, false, 0, 0, true);
        bk_entry := e;
        bk_cur := bank[e].rd_head;
        bk_rdata := bank[bk_cur];
        bk_state := BK_HEAD;
      else
        if bank[e].inline_reader then
          emit(l, false, 0, 0, true);
        else
          emit(l, true, bank[e].wr_id, bank[e].wr_gen, true);
        endif;
        undefine bk_rdata;
        push_node(e, l);
      endif;
    elsif bk_rdata.ch_valid then
      -- next chain word, the first free or dead one kept
      if bk_spot = -1 & reusable then
        bk_spot := e;
      endif;
      bk_cur := bk_rdata.chain;
      bk_rdata := bank[bk_cur];
    else
      if chan_count = CHAN_DEPTH then
        return;
      endif;
      emit(l, false, 0, 0, true);
      if bk_spot != -1 then
        fresh_entry(bk_spot, l);
        bank_done();
      elsif reusable then
        fresh_entry(e, l);
        bank_done();
      elsif !live then
        -- last entry with a list and no live reference, head read first
        bk_entry := e;
        bk_cur := bank[e].rd_head;
        bk_rdata := bank[bk_cur];
        bk_state := BK_PEEK;
      else
        undefine bk_rdata;
        append_entry(e, l);
      endif;
    endif;

  case BK_HEAD:
    -- a dead head node is overwritten in place, next pointer kept
    l := bk_lookup;
    w := bk_cur;
    if BUG_REUSE_LIVE_HEAD | !node_live(active, bk_rdata) then
      bank[w].rd_id := l.id;
      bank[w].rd_gen := l.gen;
      bank_done();
    else
      undefine bk_rdata;
      push_node(bk_entry, l);
    endif;

  case BK_PEEK:
    -- one dead node: the new entry takes the word and the node is freed
    l := bk_lookup;
    w := bk_cur;
    if (BUG_TAKEOVER_LIVE | !node_live(active, bk_rdata)) & !bk_rdata.next_valid then
      release_word(w);
      fresh_entry(bk_entry, l);
      bank_done();
    else
      undefine bk_rdata;
      append_entry(bk_entry, l);
    endif;

  case BK_WRITE:
    -- reader node or new entry write
    bank_done();

  case BK_READERS:
    -- One reader node per cycle, freed. A live one goes out, and a dead
    -- last one closes the lookup, in order once a record went out.
    w := bk_cur;
    more := bank[w].next_valid;
    live := node_live(active, bank[w]);
    if (live | !more) & chan_count = CHAN_DEPTH then
      return;
    endif;
    if live then
      emit(bk_lookup, true, bank[w].rd_id, bank[w].rd_gen, !more);
      bk_sent := true;
    elsif !more then
      emit(bk_lookup, bk_sent, bank[w].rd_id, bank[w].rd_gen, true);
    endif;
    if more then
      bk_cur := bank[w].next;
    else
      bank_done();
    endif;
    release_word(w);
  endswitch;
end;

-- ----------------------------------------------------------------------------
-- Link engine, from the registers at the start of the cycle
-- ----------------------------------------------------------------------------

function head_valid(l : Macro) : boolean;
begin
  return replay_valid[l] | lane_count[l] > 0;
end;

-- a record sent back for want of a node comes first
function lane_head(l : Macro) : LinkRec;
begin
  if replay_valid[l] then
    return replay[l];
  endif;
  return lane[l][0];
end;

-- An append in a stage takes its node now, and the offer of that pool macro
-- is withdrawn in the next cycle.
function taking(n : NodeIdx) : boolean;
begin
  for k : Macro do
    if tt_op[k].valid & tt_op[k].kind = OP_APPEND & tt_op[k].node_valid then
      if tt_op[k].node = n then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function offered(n : NodeIdx) : boolean;
begin
  return offer[n] & (BUG_NO_TAKING | !taking(n));
end;

function offer_count() : 0..NUM_NODES;
var
  c : 0..NUM_NODES;
begin
  c := 0;
  for n : NodeIdx do
    if offered(n) then
      c := c + 1;
    endif;
  endfor;
  return c;
end;

function in_flight() : boolean;
begin
  for k : Macro do
    if (tt_op[k].valid & tt_op[k].kind = OP_APPEND) | result[k].valid then
      return true;
    endif;
  endfor;
  return false;
end;

-- an append without a node holds back every other until it has resolved
function blocked() : boolean;
begin
  for k : Macro do
    if tt_op[k].valid & tt_op[k].kind = OP_APPEND & !tt_op[k].node_valid then
      return true;
    endif;
    if result[k].valid & result[k].probe then
      return true;
    endif;
  endfor;
  return false;
end;

-- Reservation: lane 0 takes the lowest offer and lane 1 the highest. A single
-- offer goes to a lane with a record, in turn when both have one. With no
-- offer, one append goes alone without a node.
procedure reserve(l : Macro; var node_valid : boolean; var node : NodeIdx; var probe : boolean);
var
  none   : boolean;
  single : boolean;
  first  : boolean;
  found  : boolean;
begin
  none := offer_count() = 0;
  single := offer_count() = 1;
  first := head_valid(0) & (!head_valid(1) | !turn);
  if l = 0 then
    node_valid := !none & !(single & !first);
  else
    node_valid := !none & !(single & first);
  endif;
  found := false;
  for n : NodeIdx do
    if offered(n) & (l = 1 | !found) then
      node := n;
      found := true;
    endif;
  endfor;
  if !node_valid then
    undefine node;
  endif;
  probe := none & !in_flight() & (l = 0 | !head_valid(0));
end;

-- Append request of a lane. It waits for the inits of both tasks.
procedure append_request(l : Macro; var op : TableOp);
var
  r     : LinkRec;
  nv    : boolean;
  n     : NodeIdx;
  probe : boolean;
begin
  clear_op(op);
  if !head_valid(l) | blocked() then
    return;
  endif;
  r := lane_head(l);
  if init_due[r.pred_id] | init_due[r.succ_id] then
    return;
  endif;
  reserve(l, nv, n, probe);
  if !nv & !probe then
    return;
  endif;
  op.valid := true;
  op.kind := OP_APPEND;
  op.id := r.pred_id;
  op.gen := r.pred_gen;
  op.rec := r;
  op.node_valid := nv;
  if nv then
    op.node := n;
  endif;
end;

-- The lane resolves the result registered in the last cycle. A record sent
-- back goes to the front of its lane.
procedure lane_resolve(l : Macro);
var
  r : LinkRec;
  s : TaskId;
begin
  if !result[l].valid then
    return;
  endif;
  r := result[l].rec;
  s := r.succ_id;
  assert tracker[s].state = TR_LOOKUP & tracker[s].open > 0 & tracker[s].gen = r.succ_gen "record for a task that is not linking";
  if result[l].outcome = OUT_RETRY then
    assert !replay_valid[l] "second record sent back in one lane";
    replay_valid[l] := true;
    replay[l] := r;
  else
    if result[l].outcome = OUT_OK then
      tracker[s].links := tracker[s].links + 1;
    endif;
    if r.last | !BUG_LAST_ONLY then
      tracker[s].open := tracker[s].open - 1;
    endif;
  endif;
  result[l].valid := false;
  undefine result[l].rec;
  undefine result[l].outcome;
  result[l].probe := false;
end;

-- The lanes take at most one record from the bank per cycle. A record
-- without a predecessor closes its lookup at once, and one taken by a lane
-- without last holds the lookup open until it resolves.
procedure record_take(room : array [Macro] of boolean);
var
  r : LinkRec;
  l : Macro;
  s : TaskId;
begin
  if chan_count = 0 then
    return;
  endif;
  r := chan[0];
  s := r.succ_id;
  if r.pred_valid then
    l := lane_of(r);
    if !room[l] then
      return;
    endif;
  endif;
  for i : 0..CHAN_DEPTH-1 do
    if i + 1 < chan_count then
      chan[i] := chan[i+1];
    else
      undefine chan[i];
    endif;
  endfor;
  chan_count := chan_count - 1;
  assert tracker[s].state = TR_LOOKUP & tracker[s].open > 0 & tracker[s].gen = r.succ_gen "record for a task that is not linking";

  if !r.pred_valid then
    assert r.last "record without a predecessor before the last";
    tracker[s].open := tracker[s].open - 1;
  else
    assert !(r.pred_id = s & r.pred_gen = r.succ_gen) "task names itself as predecessor";
    lane[l][lane_count[l]] := r;
    lane_count[l] := lane_count[l] + 1;
    if !r.last & !BUG_LAST_ONLY then
      tracker[s].open := tracker[s].open + 1;
    endif;
  endif;
end;

-- Token pick, registered from the flags after the edge, so that the request
-- leaves from flip-flops. A task is eligible once its lookups have resolved
-- and its init has been granted.
procedure token_pick();
begin
  pick_valid := false;
  undefine pick_id;
  for t : TaskId do
    if !pick_valid & tracker[t].state = TR_LOOKUP & tracker[t].open = 0 & tracker[t].init then
      pick_valid := true;
      pick_id := t;
    endif;
  endfor;
end;


-- Walker node reads
procedure walk_cycle(slot_free : boolean);
var
  n : NodeIdx;
begin
  if wk_state != WK_NODES | !slot_free then
    return;
  endif;
  n := wk_cur;
  assert pool[n].used "walk reads a free node";
  wk_dec.valid := true;
  wk_dec.kind := OP_DEC;
  wk_dec.id := pool[n].succ_id;
  wk_dec.gen := pool[n].succ_gen;
  undefine wk_dec.rec;
  wk_dec.node_valid := false;
  undefine wk_dec.node;
  if n = wk_tail then
    task_busy[wk_id] := false;
    forget(wk_id);
    wk_state := WK_IDLE;
    undefine wk_id;
    undefine wk_cur;
    undefine wk_tail;
  else
    assert pool[n].next_valid "list ends before its tail";
    wk_cur := pool[n].next;
  endif;
  pool[n].used := false;
  undefine pool[n].succ_id;
  undefine pool[n].succ_gen;
  pool[n].next_valid := false;
  undefine pool[n].next;
end;


-- Task table modify stage of one macro. The op read at the last edge is
-- written at this edge, and a write of the same word at the last edge is
-- forwarded to it.
procedure table_stage(m : Macro; var wr_valid : boolean; var wr_word : TaskWord; var take : NodeFlags);
var
  op   : TableOp;
  word : TaskWord;
  r    : LinkRec;
  linkable : boolean;
begin
  wr_valid := false;
  if !tt_op[m].valid then
    return;
  endif;
  op := tt_op[m];
  if tt_fwd[m] & tt_fwd_id[m] = op.id & !BUG_NO_FORWARD then
    word := tt_fwd_word[m];
  else
    word := tt_rdata[m];
  endif;

  switch op.kind
  case OP_INIT:
    assert word.state = ST_FREE | word.state = ST_WALKING "init of a word in use";
    word.state := ST_LINKING;
    word.count := 1;
    word.gen := op.gen;
    word.head_valid := false;
    undefine word.head;
    undefine word.tail;
    undefine word.tail_id;
    undefine word.tail_gen;

  case OP_APPEND:
    -- The result goes to the lane of this macro.
    r := op.rec;
    linkable := word.state != ST_FREE & word.gen = r.pred_gen &
                (word.state != ST_WALKING | BUG_NO_WALKING_SKIP);
    result[m].valid := true;
    result[m].rec := r;
    result[m].probe := !op.node_valid;
    if linkable & op.node_valid then
      -- reserved node taken, pool written at once
      take[op.node] := true;
      pool[op.node].used := true;
      pool[op.node].succ_id := r.succ_id;
      pool[op.node].succ_gen := r.succ_gen;
      pool[op.node].next_valid := false;
      undefine pool[op.node].next;
      if word.head_valid then
        -- old tail rewritten from the cached successor, no pool read
        assert pool[word.tail].used & pool[word.tail].succ_id = word.tail_id &
               pool[word.tail].succ_gen = word.tail_gen & !pool[word.tail].next_valid "cached tail disagrees with the pool";
        pool[word.tail].next_valid := true;
        pool[word.tail].next := op.node;
      else
        word.head_valid := true;
        word.head := op.node;
      endif;
      word.tail := op.node;
      word.tail_id := r.succ_id;
      word.tail_gen := r.succ_gen;
      result[m].outcome := OUT_OK;
    elsif linkable then
      result[m].outcome := OUT_RETRY;
      return;
    else
      result[m].outcome := OUT_REJECT;
      return;
    endif;

  case OP_TOKEN:
    assert word.state = ST_LINKING & word.gen = op.gen "token for a task that is not linking";
    assert tracker[op.id].state = TR_TOKEN "token without its tracker entry";
    if BUG_NO_TOKEN then
      word.count := word.count + tracker[op.id].links;
    else
      word.count := word.count + tracker[op.id].links - 1;
    endif;
    if word.count = 0 then
      word.state := ST_READY;
      enqueue_ready(op.id);
    else
      word.state := ST_WAITING;
    endif;
    tracker[op.id].state := TR_FREE;
    undefine tracker[op.id].gen;
    tracker[op.id].open := 0;
    tracker[op.id].links := 0;
    tracker[op.id].init := false;

  case OP_WALK:
    assert word.state = ST_READY "walk of a task that is not dispatched";
    word.state := ST_WALKING;
    task_active[op.id] := false;
    if word.head_valid then
      wk_state := WK_NODES;
      wk_cur := word.head;
      wk_tail := word.tail;
    else
      task_busy[op.id] := false;
      forget(op.id);
      wk_state := WK_IDLE;
      undefine wk_id;
    endif;
    word.head_valid := false;
    undefine word.head;
    undefine word.tail;
    undefine word.tail_id;
    undefine word.tail_gen;

  case OP_DEC:
    assert word.gen = op.gen & (word.state = ST_LINKING | word.state = ST_WAITING) "decrement for a task that is not waiting";
    word.count := word.count - 1;
    if word.count = 0 & word.state = ST_WAITING then
      word.state := ST_READY;
      enqueue_ready(op.id);
    endif;
  endswitch;

  wr_valid := true;
  wr_word := word;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------

function intake_ready(d : DescCode) : boolean;
begin
  return !task_busy[alloc_ptr] & tracker[alloc_ptr].state = TR_FREE &
         fifo_count + lookups_of(d) <= FIFO_DEPTH & !ref_exists(alloc_ptr, next_gen());
end;

ruleset d : DescInput; c : CmplInput; sweep_slot : boolean do
  rule "cycle"
    (d = NO_DESC | intake_ready(d)) &
    (c = NUM_IDS | (wk_state = WK_IDLE & dispatched[c])) &
    (CHECK_LIVENESS ->
       sweep_slot = (bk_state = BK_IDLE & any_dirty(task_active) != -1 & (fifo_count = 0 | free_ovf_count() = 0))) &
    (!sweep_slot | (bk_state = BK_IDLE & any_dirty(task_active) != -1)) &
    ((bk_state = BK_IDLE & fifo_count = 0 & any_dirty(task_active) != -1) -> sweep_slot)
  ==>
  var
    grant     : array [Macro] of TableOp;
    append    : array [Macro] of TableOp;
    room      : MacroFlags;
    was_free  : NodeFlags;
    take      : NodeFlags;
    got       : boolean;
    flip      : boolean;
    slot_free : boolean;
    wr_valid  : array [Macro] of boolean;
    wr_word   : array [Macro] of TaskWord;
    id        : TaskId;
    gen       : Gen;
    l         : Lookup;
    t         : TaskId;
    active    : IdFlags;
  begin
    -- requests from the registers
    active := task_active;
    for k : Macro do
      append_request(k, append[k]);
      room[k] := lane_count[k] < LANE_DEPTH;
    endfor;
    for n : NodeIdx do
      was_free[n] := !pool[n].used;
    endfor;
    flip := offer_count() = 1 & head_valid(0) & head_valid(1);

    -- Arbitration per macro: decrement, walk start, token, append, init.
    for m : Macro do
      clear_op(grant[m]);
      if wk_dec.valid & macro_of(wk_dec.id) = m then
        grant[m] := wk_dec;
        clear_op(wk_dec);
      elsif wk_state = WK_START & macro_of(wk_id) = m then
        grant[m].valid := true;
        grant[m].kind := OP_WALK;
        grant[m].id := wk_id;
        wk_state := WK_WAIT;
      elsif pick_valid & macro_of(pick_id) = m then
        grant[m].valid := true;
        grant[m].kind := OP_TOKEN;
        grant[m].id := pick_id;
        grant[m].gen := tracker[pick_id].gen;
        tracker[pick_id].state := TR_TOKEN;
      elsif append[m].valid then
        grant[m] := append[m];
        if replay_valid[m] then
          replay_valid[m] := false;
          undefine replay[m];
        else
          for i : 0..LANE_DEPTH-1 do
            if i + 1 < lane_count[m] then
              lane[m][i] := lane[m][i+1];
            else
              undefine lane[m][i];
            endif;
          endfor;
          lane_count[m] := lane_count[m] - 1;
        endif;
      else
        got := false;
        for u : TaskId do
          if !got & init_due[u] & macro_of(u) = m then
            got := true;
            grant[m].valid := true;
            grant[m].kind := OP_INIT;
            grant[m].id := u;
            grant[m].gen := tracker[u].gen;
            init_due[u] := false;
            tracker[u].init := true;
          endif;
        endfor;
      endif;
    endfor;
    slot_free := !wk_dec.valid;

    -- lanes resolve last cycle's results, then the stages give this cycle's
    for k : Macro do
      lane_resolve(k);
    endfor;
    for n : NodeIdx do
      take[n] := false;
    endfor;
    for m : Macro do
      table_stage(m, wr_valid[m], wr_word[m], take);
    endfor;
    record_take(room);

    -- units from their registers
    bank_cycle(sweep_slot, active);
    walk_cycle(slot_free);

    -- dispatch and order check
    if ready_count > 0 then
      t := ready_queue[0];
      for i : 0..NUM_IDS-1 do
        if i + 1 < ready_count then
          ready_queue[i] := ready_queue[i+1];
        else
          undefine ready_queue[i];
        endif;
      endfor;
      ready_count := ready_count - 1;
      for u : TaskId do
        if u != t & task_busy[u] & !ghost_done[u] & older(u, t) then
          assert conflicts(u, t) = 0 "task dispatched before an earlier conflicting task completed";
        endif;
      endfor;
      dispatched[t] := true;
    endif;

    -- A completion for an identifier that is not dispatched changes no
    -- state, so only dispatched ones are offered.
    if c != NUM_IDS then
      assert dispatched[c] "completion for a task that is not dispatched";
      dispatched[c] := false;
      ghost_done[c] := true;
      wk_state := WK_START;
      wk_id := c;
    endif;

    -- intake allocation, init queued in the macro of the identifier
    if d != NO_DESC then
      id := alloc_ptr;
      gen := next_gen();
      for a : Addr do
        ghost_mode[id][a] := desc_mode(d, a);
        if desc_mode(d, a) != MODE_NONE then
          l.addr := a;
          l.is_write := is_write(desc_mode(d, a));
          l.id := id;
          l.gen := gen;
          fifo[fifo_count] := l;
          fifo_count := fifo_count + 1;
        endif;
      endfor;
      ghost_done[id] := false;
      tracker[id].state := TR_LOOKUP;
      tracker[id].gen := gen;
      tracker[id].open := lookups_of(d);
      tracker[id].links := 0;
      tracker[id].init := false;
      init_due[id] := true;
      task_busy[id] := true;
      task_active[id] := true;
      if alloc_ptr = NUM_IDS - 1 then
        alloc_ptr := 0;
        alloc_epoch := (alloc_epoch + 1) % NUM_GENS;
      else
        alloc_ptr := alloc_ptr + 1;
      endif;
    endif;

    -- registers of the link engine and the pool's offers
    token_pick();
    if flip then
      turn := !turn;
    endif;
    for n : NodeIdx do
      offer[n] := was_free[n] & !take[n];
    endfor;

    -- The granted op reads the old word at the edge of the write.
    for m : Macro do
      if grant[m].valid then
        tt_rdata[m] := task_word[grant[m].id];
      else
        undefine tt_rdata[m];
      endif;
      if wr_valid[m] then
        task_word[tt_op[m].id] := wr_word[m];
        tt_fwd[m] := true;
        tt_fwd_id[m] := tt_op[m].id;
        tt_fwd_word[m] := wr_word[m];
      else
        tt_fwd[m] := false;
        undefine tt_fwd_id[m];
        undefine tt_fwd_word[m];
      endif;
      tt_op[m] := grant[m];
    endfor;
  end;
endruleset;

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
    tracker[t].state := TR_FREE;
    tracker[t].open := 0;
    tracker[t].links := 0;
    tracker[t].init := false;
    init_due[t] := false;
    task_word[t].state := ST_FREE;
    task_word[t].count := 0;
    task_word[t].gen := 0;
    task_word[t].head_valid := false;
  endfor;
  fifo_count := 0;
  for w : WordIdx do
    release_word(w);
    bank[w].ch_valid := false;
    undefine bank[w].chain;
  endfor;
  bk_state := BK_IDLE;
  bk_sent := false;
  chan_count := 0;
  for k : Macro do
    lane_count[k] := 0;
    replay_valid[k] := false;
    result[k].valid := false;
    result[k].probe := false;
    clear_op(tt_op[k]);
    tt_fwd[k] := false;
  endfor;
  pick_valid := false;
  turn := false;
  for n : NodeIdx do
    pool[n].used := false;
    pool[n].next_valid := false;
    offer[n] := false;
  endfor;
  ready_count := 0;
  wk_state := WK_IDLE;
  clear_op(wk_dec);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

-- list owners of a node, the walk counting as one
function node_refs(n : NodeIdx) : 0..NUM_IDS+2;
var
  c    : 0..NUM_IDS+2;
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
          return NUM_IDS + 2;
        endif;
        if i = task_word[t].tail then
          more := false;
        elsif pool[i].next_valid then
          i := pool[i].next;
        else
          return NUM_IDS + 2;
        endif;
      endwhile;
    endif;
  endfor;
  if wk_state = WK_NODES then
    i := wk_cur;
    more := true;
    k := 0;
    while more do
      if i = n then
        c := c + 1;
      endif;
      k := k + 1;
      if k > NUM_NODES then
        return NUM_IDS + 2;
      endif;
      if i = wk_tail then
        more := false;
      elsif pool[i].next_valid then
        i := pool[i].next;
      else
        return NUM_IDS + 2;
      endif;
    endwhile;
  endif;
  return c;
end;

function node_reserved(n : NodeIdx) : 0..2;
var
  c : 0..2;
begin
  c := 0;
  for k : Macro do
    if tt_op[k].valid & tt_op[k].kind = OP_APPEND & tt_op[k].node_valid then
      if tt_op[k].node = n then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- links made in a stage whose result the lane has not resolved
function links_returning(t : TaskId) : 0..2;
var
  c : 0..2;
begin
  c := 0;
  for k : Macro do
    if result[k].valid & result[k].outcome = OUT_OK then
      if result[k].rec.succ_id = t then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

-- links still to be walked for the live instance of a task, decrements in flight included
function links_to(t : TaskId) : 0..NUM_NODES+2;
var
  c : 0..NUM_NODES+2;
begin
  c := 0;
  for n : NodeIdx do
    if pool[n].used then
      if pool[n].succ_id = t & pool[n].succ_gen = task_word[t].gen then
        c := c + 1;
      endif;
    endif;
  endfor;
  if wk_dec.valid then
    if wk_dec.id = t & wk_dec.gen = task_word[t].gen then
      c := c + 1;
    endif;
  endif;
  for k : Macro do
    if tt_op[k].valid & tt_op[k].kind = OP_DEC then
      if tt_op[k].id = t & tt_op[k].gen = task_word[t].gen then
        c := c + 1;
      endif;
    endif;
  endfor;
  return c;
end;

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

function word_refs(x : WordIdx) : 0..NUM_WORDS+1;
var
  c : 0..NUM_WORDS+1;
begin
  c := 0;
  for w : WordIdx do
    if bank[w].ch_valid & bank[w].chain = x then
      c := c + 1;
    endif;
    if bank[w].used & !bank[w].is_node & bank[w].rd_valid then
      if bank[w].rd_head = x then
        c := c + 1;
      endif;
    endif;
    if bank[w].used & bank[w].is_node & bank[w].next_valid then
      if bank[w].next = x then
        c := c + 1;
      endif;
    endif;
  endfor;
  -- reader nodes taken off their entry and still being read
  if bk_state = BK_READERS then
    if bk_cur = x then
      c := c + 1;
    endif;
  endif;
  return c;
end;

invariant "every used node is in exactly one list, every free node in none and reserved once at most"
  forall n : NodeIdx do
    (pool[n].used -> node_refs(n) = 1 & node_reserved(n) = 0) &
    (!pool[n].used -> node_refs(n) = 0 & node_reserved(n) <= 1)
  endforall;

invariant "every used overflow word is linked once, every free one never"
  forall w : WordIdx do
    w >= NUM_HOME -> (bank[w].used -> word_refs(w) = 1) & (!bank[w].used -> word_refs(w) = 0)
  endforall;

invariant "one entry per address"
  forall w : WordIdx do
    forall x : WordIdx do
      (w != x & bank[w].used & bank[x].used & !bank[w].is_node & !bank[x].is_node) ->
        bank[w].tag != bank[x].tag
    endforall
  endforall;

invariant "count equals the links still to be walked"
  forall t : TaskId do
    ((task_word[t].state = ST_LINKING ->
       task_word[t].count + tracker[t].links + links_returning(t) - 1 = links_to(t)) &
     (task_word[t].state = ST_WAITING -> task_word[t].count = links_to(t) & task_word[t].count > 0) &
     (task_word[t].state = ST_READY -> task_word[t].count = 0 & links_to(t) = 0))
  endforall;

invariant "no more links between two tasks than common addresses"
  forall p : TaskId do
    forall s : TaskId do
      links_between(p, s) <= conflicts(p, s)
    endforall
  endforall;

invariant "busy identifiers and task words agree"
  forall t : TaskId do
    (tracker[t].state != TR_FREE -> task_busy[t]) &
    (init_due[t] -> tracker[t].state = TR_LOOKUP & !tracker[t].init) &
    (dispatched[t] -> task_word[t].state = ST_READY)
  endforall;

liveness "everything returns to free"
  !CHECK_LIVENESS | all_free();
