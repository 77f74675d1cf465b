-- ===========================================================================
-- tag_pipe.m : tag pipeline and its tables, cycle by cycle
-- ===========================================================================

-- One set of two ways and three pages, so that every miss chooses a victim.
-- Rule "clock" is one core cycle. The fill, eviction, drain and epoch rules
-- fire between clock edges in any number and order, and change the
-- registers that the pipeline reads live in its hazard decision.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  WAYS        : 2;
  PAGES       : 3;
  LINES       : 2;
  REQUESTS    : 4;
  QUEUE_DEPTH : 4;
  WB_ENTRIES  : 1;
  DPT_ENTRIES : 1;
  LOG_ENTRIES : 2;
  MAX_CLOSED  : 1;
  EPOCHS      : 4;

type
  way_t     : 0..WAYS-1;
  page_t    : 0..PAGES-1;
  pos_t     : 0..LINES-1;
  seq_t     : 1..REQUESTS;
  seq_n_t   : 0..REQUESTS;
  queue_i_t : 0..QUEUE_DEPTH-1;
  queue_n_t : 0..QUEUE_DEPTH;
  wb_i_t    : 0..WB_ENTRIES-1;
  dpt_i_t   : 0..DPT_ENTRIES-1;
  log_i_t   : 0..LOG_ENTRIES-1;
  log_n_t   : 0..LOG_ENTRIES;
  epoch_t   : 0..EPOCHS-1;

  op_t      : enum { READ, WRITE, FENCE };
  verdict_t : enum { HIT, FORWARD, START, CLOSE, WAIT };

  entry_t : record
    valid : boolean;
    page  : page_t;
    dirty : array [pos_t] of boolean;
    epoch : epoch_t;
  end;

  view_t : array [way_t] of entry_t;

  request_t : record
    valid   : boolean;
    op      : op_t;
    page    : page_t;
    pos     : pos_t;
    seq     : seq_t;
    replay  : boolean;
  end;

  -- stage registers
  stage_t : record
    req       : request_t;
    wb_line   : boolean;
    wb_entry  : wb_i_t;
    wb_page   : boolean;
    tags      : view_t;
  end;

  dram_req_t : record
    valid : boolean;
    write : boolean;
    way   : way_t;
    pos   : pos_t;
    page  : page_t;
  end;

  queued_t : record
    op        : op_t;
    page      : page_t;
    pos       : pos_t;
    seq       : seq_t;
    replaying : boolean;
  end;

  -- slot: 0 until the tag write is granted, then 1 to 3 for T1 to T3
  fill_t : record
    active  : boolean;
    page    : page_t;
    way     : way_t;
    victim  : boolean;
    moved   : array [pos_t] of boolean;
    written : array [pos_t] of boolean;
    slot    : 0..3;
  end;

  wb_t : record
    valid : boolean;
    page  : page_t;
    pos   : pos_t;
    epoch : epoch_t;
    fresh : boolean;
  end;

  drain_t : record
    valid : boolean;
    page  : page_t;
    way   : way_t;
    epoch : epoch_t;
  end;

  log_t : record
    page  : page_t;
    epoch : epoch_t;
  end;

  held_t : record
    page  : page_t;
    fresh : boolean;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- tag SRAM and pipeline
  tags        : view_t;
  i1          : request_t;
  tag_read    : stage_t;
  t2          : stage_t;
  t3          : stage_t;
  dram_req    : dram_req_t;
  queue       : array [queue_i_t] of queued_t;
  queue_count : queue_n_t;

  -- tables read live in cycle 4
  fill        : fill_t;
  wb          : array [wb_i_t] of wb_t;
  under_drain : drain_t;
  dpt         : array [dpt_i_t] of drain_t;
  log         : array [log_i_t] of log_t;
  log_count   : log_n_t;
  current     : epoch_t;
  oldest      : epoch_t;

  -- host
  sent        : seq_n_t;
  idle_phase  : boolean;
  media_reset_done : boolean;

  -- request history and data copies, not hardware
  req_op      : array [seq_t] of op_t;
  req_page    : array [seq_t] of page_t;
  served      : array [seq_t] of boolean;
  held        : array [way_t] of array [pos_t] of held_t;
  media_fresh : array [page_t] of array [pos_t] of boolean;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function closed_count() : 0..EPOCHS-1;
begin
  return (current + EPOCHS - oldest) % EPOCHS;
end;

function entry_dirty(e : entry_t) : boolean;
begin
  return e.valid & (exists i : pos_t do e.dirty[i] end);
end;

function dpt_has_page(p : page_t) : boolean;
begin
  return exists k : dpt_i_t do dpt[k].valid & dpt[k].page = p end;
end;

function drain_holds_way(w : way_t) : boolean;
begin
  return (under_drain.valid & under_drain.way = w)
       | (exists k : dpt_i_t do dpt[k].valid & dpt[k].way = w end);
end;

-- older queue entries that a request may not pass
function held_behind(op : op_t; p : page_t; s : seq_t) : boolean;
begin
  return exists k : queue_i_t do
           k < queue_count & queue[k].seq < s
           & ( (op != FENCE & queue[k].op != FENCE & queue[k].page = p)
             | (op = FENCE & queue[k].op != READ)
             | (op = WRITE & queue[k].op = FENCE) )
         end;
end;

function fence_waits() : boolean;
begin
  return exists k : queue_i_t do k < queue_count & queue[k].op = FENCE end;
end;

-- ---------------------------------------------------------------------------
-- Hazard decision, cycle 4
-- ---------------------------------------------------------------------------

-- Decision on a view of the tags (the bypassed stage copy in T3, or the
-- SRAM itself for the replay condition) and on the live tables.
function decide(r : request_t; view : view_t;
                wb_line : boolean; wb_page : boolean) : verdict_t;
var hit : boolean;
    w   : way_t;
begin
  if held_behind(r.op, r.page, r.seq) then return WAIT; end;

  if r.op = FENCE then
    if closed_count() = MAX_CLOSED then return WAIT; end;
    return CLOSE;
  end;

  if fill.active & fill.page = r.page then return WAIT; end;
  if under_drain.valid & under_drain.page = r.page then return WAIT; end;

  hit := false;
  for x : way_t do
    if view[x].valid & view[x].page = r.page then
      hit := true;
      w := x;
    end;
  end;

  if hit then
    if fill.active & fill.way = w then return WAIT; end;
    if r.op = READ then return HIT; end;
    if dpt_has_page(r.page) then return WAIT; end;
    if entry_dirty(view[w]) & view[w].epoch != current then return WAIT; end;
    if !entry_dirty(view[w]) & log_count = LOG_ENTRIES then return WAIT; end;
    return HIT;
  end;

  if r.op = READ & wb_line then return FORWARD; end;
  if wb_page | dpt_has_page(r.page) then return WAIT; end;
  if fill.active then return WAIT; end;

  -- victim: invalid, clean, or dirty in the oldest epoch, never under drain
  if exists x : way_t do
       !drain_holds_way(x)
       & (!view[x].valid | !entry_dirty(view[x]) | view[x].epoch = oldest)
     end then
    return START;
  end;
  return WAIT;
end;

function victim(view : view_t) : way_t;
var v     : way_t;
    found : boolean;
begin
  found := false;
  for x : way_t do
    if !found & !drain_holds_way(x) & !view[x].valid then v := x; found := true; end;
  end;
  for x : way_t do
    if !found & !drain_holds_way(x) & !entry_dirty(view[x]) then v := x; found := true; end;
  end;
  for x : way_t do
    if !found & !drain_holds_way(x) & view[x].epoch = oldest then v := x; found := true; end;
  end;
  return v;
end;

-- live WB match for the replay condition
function wb_line_match(p : page_t; i : pos_t) : boolean;
begin
  return exists k : wb_i_t do wb[k].valid & wb[k].page = p & wb[k].pos = i end;
end;

function wb_page_match(p : page_t) : boolean;
begin
  return exists k : wb_i_t do wb[k].valid & wb[k].page = p end;
end;

-- ---------------------------------------------------------------------------
-- Tag writes
-- ---------------------------------------------------------------------------

-- Every tag write, from the pipeline, the fill or the drain, also goes
-- into the copies held in T2 and T3.
procedure tag_write(w : way_t; e : entry_t);
begin
  tags[w] := e;
  if t2.req.valid then t2.tags[w] := e; end;
  if t3.req.valid then t3.tags[w] := e; end;
end;

-- The fill's tag write ends the eviction when it leaves T3. The victim
-- page is not held after it.
procedure fill_tag_write();
var e : entry_t;
begin
  e.valid := true;
  e.page := fill.page;
  for x : pos_t do
    e.dirty[x] := false;
  end;
  undefine e.epoch;
  tag_write(fill.way, e);
  undefine fill;
  fill.active := false;
end;

-- ---------------------------------------------------------------------------
-- Order checks
-- ---------------------------------------------------------------------------

procedure complete(s : seq_t);
begin
  for o : seq_t do
    if o < s & !served[o] then
      if req_op[s] != FENCE & req_op[o] != FENCE & req_page[o] = req_page[s] then
        error "request completed ahead of an older one to its page";
      end;
      if req_op[s] = FENCE & req_op[o] = WRITE then
        error "fence closed its epoch ahead of an older write";
      end;
      if req_op[s] = WRITE & req_op[o] = FENCE then
        error "write entered the epoch of an older fence";
      end;
    end;
  end;
  served[s] := true;
end;

-- ---------------------------------------------------------------------------
-- Queue
-- ---------------------------------------------------------------------------

procedure enqueue(r : request_t);
var placed : boolean;
begin
  placed := false;
  if r.replay then
    for k : queue_i_t do
      if k < queue_count & queue[k].seq = r.seq then
        queue[k].replaying := false;
        placed := true;
      end;
    end;
  end;
  if !placed then
    queue[queue_count].op := r.op;
    queue[queue_count].page := r.page;
    if r.op != FENCE then
      queue[queue_count].pos := r.pos;
    end;
    queue[queue_count].seq := r.seq;
    queue[queue_count].replaying := false;
    queue_count := queue_count + 1;
  end;
end;

procedure dequeue(s : seq_t);
var j : queue_n_t;
begin
  j := QUEUE_DEPTH;
  for k : queue_i_t do
    if k < queue_count & queue[k].seq = s then j := k; end;
  end;
  if j < QUEUE_DEPTH then
    for k : queue_i_t do
      if k >= j & k + 1 < queue_count then
        queue[k] := queue[k + 1];
      end;
    end;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  end;
end;

-- ---------------------------------------------------------------------------
-- Stage helpers
-- ---------------------------------------------------------------------------

procedure clear_stage(var s : stage_t);
begin
  undefine s;
  s.req.valid := false;
end;

procedure clear_request(var r : request_t);
begin
  undefine r;
  r.valid := false;
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "reset"
begin
  undefine tags;
  for w : way_t do
    tags[w].valid := false;
  end;
  clear_request(i1);
  clear_stage(tag_read);
  clear_stage(t2);
  clear_stage(t3);
  undefine dram_req;
  dram_req.valid := false;
  undefine queue;
  queue_count := 0;

  undefine fill;
  fill.active := false;
  undefine wb;
  for k : wb_i_t do
    wb[k].valid := false;
  end;
  undefine under_drain;
  under_drain.valid := false;
  undefine dpt;
  for k : dpt_i_t do
    dpt[k].valid := false;
  end;
  undefine log;
  log_count := 0;
  current := 0;
  oldest := 0;

  sent := 0;
  idle_phase := false;
  media_reset_done := false;

  undefine req_op;
  undefine req_page;
  for s : seq_t do
    served[s] := false;
  end;
  undefine held;
  for p : page_t do
    for i : pos_t do
      media_fresh[p][i] := true;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Clock
-- ---------------------------------------------------------------------------

-- in_op is the request offered to I1 this cycle, if any
ruleset offer : boolean; in_op : op_t; in_page : page_t; in_pos : pos_t do

  rule "clock"
    (!offer & in_op = READ & in_page = 0 & in_pos = 0)
    | (offer & sent < REQUESTS
       & (in_op != FENCE | (in_page = 0 & in_pos = 0))
       & !(in_op = WRITE & fence_waits()))
  ==>
  var v       : verdict_t;
      stall   : boolean;
      moved   : boolean;
      w       : way_t;
      r       : request_t;
      e       : entry_t;
      pick    : queue_n_t;
      granted : boolean;
  begin
    -- cycle 5: DRAM request register
    if dram_req.valid then
      if !dram_req.write then
        if held[dram_req.way][dram_req.pos].page != dram_req.page then
          error "read hit returned another page's line";
        end;
        if !held[dram_req.way][dram_req.pos].fresh then
          error "read hit returned stale data";
        end;
      end;
      undefine dram_req;
      dram_req.valid := false;
    end;

    -- cycle 4: hazard decision in T3
    stall := false;
    if fill.active & fill.slot = 3 then
      fill_tag_write();
    elsif t3.req.valid then
      r := t3.req;
      v := decide(r, t3.tags, t3.wb_line
                  & wb[t3.wb_entry].valid & wb[t3.wb_entry].page = r.page
                  & wb[t3.wb_entry].pos = r.pos,
                  t3.wb_page);

      if v = WAIT | v = START then
        if !r.replay & queue_count = QUEUE_DEPTH then
          stall := true;
        end;
      end;

      if !stall then
        if v = HIT then
          for x : way_t do
            if t3.tags[x].valid & t3.tags[x].page = r.page then w := x; end;
          end;
          if !(tags[w].valid & tags[w].page = r.page) then
            error "hit on a way that no longer holds the page";
          end;
          if r.op = WRITE then
            if entry_dirty(tags[w]) & tags[w].epoch != current then
              error "write joined a page dirty in a closed epoch";
            end;
            e := tags[w];
            if !entry_dirty(e) then
              log[log_count].page := r.page;
              log[log_count].epoch := current;
              log_count := log_count + 1;
            end;
            e.dirty[r.pos] := true;
            e.epoch := current;
            tag_write(w, e);
            held[w][r.pos].fresh := true;
            for x : way_t do
              if x != w & tags[x].valid & tags[x].page = r.page then
                error "page held in two ways";
              end;
            end;
            media_fresh[r.page][r.pos] := false;
            for k : wb_i_t do
              if wb[k].valid & wb[k].page = r.page & wb[k].pos = r.pos then
                error "write hit while an eviction line of the page is pending";
              end;
            end;
          end;
          dram_req.valid := true;
          dram_req.write := (r.op = WRITE);
          dram_req.way := w;
          dram_req.pos := r.pos;
          dram_req.page := r.page;
          complete(r.seq);
          if r.replay then dequeue(r.seq); end;

        elsif v = FORWARD then
          if !(wb[t3.wb_entry].valid & wb[t3.wb_entry].page = r.page & wb[t3.wb_entry].pos = r.pos) then
            error "read forwarded from a writeback entry that no longer holds the line";
          end;
          if !wb[t3.wb_entry].fresh then
            error "read forwarded stale data from the writeback buffer";
          end;
          complete(r.seq);
          if r.replay then dequeue(r.seq); end;

        elsif v = CLOSE then
          complete(r.seq);
          current := (current + 1) % EPOCHS;
          if r.replay then dequeue(r.seq); end;

        elsif v = START then
          for x : way_t do
            if tags[x].valid & tags[x].page = r.page then
              error "fill started for a page that is resident";
            end;
          end;
          if wb_page_match(r.page) then
            error "fill started while an eviction line of the page is pending";
          end;
          w := victim(t3.tags);
          fill.active := true;
          fill.page := r.page;
          fill.way := w;
          fill.victim := tags[w].valid;
          for i : pos_t do
            fill.moved[i] := false;
            fill.written[i] := false;
          end;
          fill.slot := 0;

          -- a read is answered by the fill's critical line
          if r.op = READ then
            if !media_fresh[r.page][r.pos] then
              error "read miss filled from stale media data";
            end;
            complete(r.seq);
            if r.replay then dequeue(r.seq); end;
          else
            enqueue(r);
          end;

        else
          enqueue(r);
        end;
        clear_stage(t3);
      end;
    end;

    -- fill's tag write takes the tag port ahead of replays and I1
    granted := !stall & fill.active & fill.slot = 0
               & (forall x : pos_t do fill.written[x] end);

    -- replay choice: the oldest queue entry whose condition has cleared
    pick := QUEUE_DEPTH;
    if !stall & !granted then
      for k : queue_i_t do
        if pick = QUEUE_DEPTH & k < queue_count & !queue[k].replaying then
          r.valid := true;
          r.op := queue[k].op;
          r.page := queue[k].page;
          if queue[k].op != FENCE then
            r.pos := queue[k].pos;
          else
            undefine r.pos;
          end;
          r.seq := queue[k].seq;
          r.replay := true;
          if !(exists j : queue_i_t do j < queue_count & queue[j].replaying end)
             & (decide(r, tags,
                       queue[k].op = READ & wb_line_match(queue[k].page, queue[k].pos),
                       queue[k].op != FENCE & wb_page_match(queue[k].page)) != WAIT) then
            pick := k;
          end;
        end;
      end;
    end;

    -- cycles 2 and 3: tag read and T2
    if !stall then
      t3 := t2;
      clear_stage(t2);
      if tag_read.req.valid then
        t2.req := tag_read.req;
        t2.wb_line := tag_read.wb_line;
        if tag_read.wb_line then
          t2.wb_entry := tag_read.wb_entry;
        end;
        t2.wb_page := tag_read.wb_page;
        t2.tags := tags;
      end;
      clear_stage(tag_read);
      if fill.active & fill.slot != 0 then
        fill.slot := fill.slot + 1;
      end;

      moved := false;
      if granted then
        fill.slot := 1;
      elsif pick < QUEUE_DEPTH then
        tag_read.req.valid := true;
        tag_read.req.op := queue[pick].op;
        tag_read.req.page := queue[pick].page;
        if queue[pick].op != FENCE then
          tag_read.req.pos := queue[pick].pos;
        end;
        tag_read.req.seq := queue[pick].seq;
        tag_read.req.replay := true;
        queue[pick].replaying := true;
      elsif i1.valid then
        tag_read.req := i1;
        clear_request(i1);
        moved := true;
      end;

      -- line and page match against the writeback buffer
      if tag_read.req.valid then
        tag_read.wb_line := false;
        tag_read.wb_page := false;
        if tag_read.req.op != FENCE then
          for k : wb_i_t do
            if wb[k].valid & wb[k].page = tag_read.req.page then
              tag_read.wb_page := true;
              if wb[k].pos = tag_read.req.pos then
                tag_read.wb_line := true;
                tag_read.wb_entry := k;
              end;
            end;
          end;
        end;
      end;
    end;

    -- cycle 1: I1
    if offer & !i1.valid then
      sent := sent + 1;
      req_op[sent] := in_op;
      i1.valid := true;
      i1.op := in_op;
      i1.seq := sent;
      i1.replay := false;
      if in_op = FENCE then
        i1.page := 0;
        req_page[sent] := 0;
      else
        i1.page := in_page;
        i1.pos := in_pos;
        req_page[sent] := in_page;
      end;
    end;
  end;

end;

-- ---------------------------------------------------------------------------
-- Fill, eviction, drain and epoch events
-- ---------------------------------------------------------------------------

-- victim line moved to the writeback buffer
ruleset i : pos_t; k : wb_i_t do

  rule "victim line to writeback buffer"
    fill.active & fill.victim & tags[fill.way].dirty[i] & !fill.moved[i] & !wb[k].valid
  ==>
  begin
    wb[k].valid := true;
    wb[k].page := tags[fill.way].page;
    wb[k].pos := i;
    wb[k].epoch := tags[fill.way].epoch;
    wb[k].fresh := held[fill.way][i].fresh;
    fill.moved[i] := true;
  end;

end;

-- A fill line is written once the victim line in its place is clean or
-- held in the writeback buffer.
ruleset i : pos_t do

  rule "fill line to DRAM"
    fill.active & !fill.written[i]
    & (!fill.victim | !tags[fill.way].dirty[i] | fill.moved[i])
  ==>
  begin
    held[fill.way][i].page := fill.page;
    held[fill.way][i].fresh := media_fresh[fill.page][i];
    fill.written[i] := true;
  end;

end;

ruleset k : wb_i_t do

  rule "eviction line acknowledged"
    wb[k].valid
  ==>
  begin
    media_fresh[wb[k].page][wb[k].pos] := wb[k].fresh;
    undefine wb[k];
    wb[k].valid := false;
  end;

end;

-- The lookup of a frame under eviction finds no match, so its log entry is
-- skipped and the victim's dirty lines go to media as eviction lines.
rule "drain compares log entry"
  log_count > 0 & !under_drain.valid & oldest != current & log[0].epoch = oldest
  & (exists x : dpt_i_t do !dpt[x].valid end)
==>
begin
  for x : way_t do
    if tags[x].valid & tags[x].page = log[0].page & entry_dirty(tags[x])
       & tags[x].epoch = log[0].epoch & !(fill.active & fill.way = x) then
      under_drain.valid := true;
      under_drain.page := log[0].page;
      under_drain.way := x;
      under_drain.epoch := log[0].epoch;
    end;
  end;
  for x : log_i_t do
    if x + 1 < log_count then
      log[x] := log[x + 1];
    end;
  end;
  log_count := log_count - 1;
  undefine log[log_count];
end;

ruleset k : dpt_i_t do

  rule "drain lines sent"
    under_drain.valid & !dpt[k].valid
  ==>
  begin
    dpt[k] := under_drain;
    undefine under_drain;
    under_drain.valid := false;
  end;

  -- clean by compare-and-write at the last ack of the page
  rule "drain page acknowledged"
    dpt[k].valid
  ==>
  var e : entry_t;
  begin
    e := tags[dpt[k].way];
    if e.valid & e.page = dpt[k].page & entry_dirty(e) & e.epoch = dpt[k].epoch then
      for y : pos_t do
        if e.dirty[y] then
          media_fresh[e.page][y] := held[dpt[k].way][y].fresh;
        end;
        e.dirty[y] := false;
      end;
      undefine e.epoch;
      tag_write(dpt[k].way, e);
    end;
    undefine dpt[k];
    dpt[k].valid := false;
  end;

  -- unacknowledged drain writes are lost, so the page is drained again
  rule "media reset"
    !media_reset_done & dpt[k].valid & !under_drain.valid
  ==>
  begin
    media_reset_done := true;
    under_drain := dpt[k];
    undefine dpt[k];
    dpt[k].valid := false;
  end;

end;

rule "oldest epoch completes"
  oldest != current
  & !(exists x : log_i_t do x < log_count & log[x].epoch = oldest end)
  & !(under_drain.valid & under_drain.epoch = oldest)
  & !(exists x : dpt_i_t do dpt[x].valid & dpt[x].epoch = oldest end)
  & !(exists x : wb_i_t do wb[x].valid end)
  & !(fill.active & fill.victim
      & (exists y : pos_t do tags[fill.way].dirty[y] & !fill.moved[y] end))
==>
begin
  oldest := (oldest + 1) % EPOCHS;
end;

rule "full log closes epoch"
  log_count = LOG_ENTRIES & closed_count() < MAX_CLOSED
  & (exists x : log_i_t do log[x].epoch = current end)
==>
begin
  current := (current + 1) % EPOCHS;
end;

-- ---------------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------------

-- A line whose latest data is not on media has exactly one owner: a dirty
-- way that still holds the line, or an eviction entry.
ruleset p : page_t; i : pos_t do

  invariant "one owner of the latest data"
    media_fresh[p][i]
    | ( (exists w : way_t do
           tags[w].valid & tags[w].page = p & tags[w].dirty[i]
           & held[w][i].page = p & held[w][i].fresh
           & !(fill.active & fill.way = w & fill.moved[i])
         end)
        != (exists k : wb_i_t do wb[k].valid & wb[k].page = p & wb[k].pos = i & wb[k].fresh end) );

end;

ruleset w : way_t; i : pos_t do

  invariant "resident line is in DRAM"
    !(tags[w].valid & !(fill.active & fill.way = w))
    | (held[w][i].page = tags[w].page & held[w][i].fresh);

end;

-- ---------------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------------

-- With a bounded request count, a state that only repeats itself is a
-- deadlock unless every request has completed. This rule keeps such a
-- state moving.
rule "all requests done"
  sent = REQUESTS & (forall s : seq_t do served[s] end)
  & !fill.active & queue_count = 0
==>
begin
  idle_phase := !idle_phase;
end;
