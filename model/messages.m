-- ===========================================================================
-- messages.m : host, DRAM-cache and media message protocol
-- ===========================================================================

-- One set with one way, so that two pages collide on one frame. Write data
-- is the write's own number (1 to WRITES), and 0 is the data that media
-- holds at start, so every copy of a line can be traced to its write.

-- ---------------------------------------------------------------------------
-- Sizes
-- ---------------------------------------------------------------------------

const
  PAGES       : 2;
  LINES       : 2;
  READS       : 2;
  WRITES      : 2;
  FENCES      : 2;
  TAGS        : 2;
  LINK_DEPTH  : 2;
  QUEUE_DEPTH : 2;
  WB_ENTRIES  : 1;
  FILL_SLOTS  : 1;
  DPT_ENTRIES : 1;
  LOG_ENTRIES : 2;
  MAX_CLOSED  : 2;
  EPOCHS      : 4;
  RSP_DEPTH   : 2;

type
  page_t     : 0..PAGES-1;
  pos_t      : 0..LINES-1;
  line_t     : 0..PAGES*LINES-1;
  data_t     : 0..WRITES;
  write_t    : 1..WRITES;
  tag_t      : scalarset(TAGS);
  epoch_t    : 0..EPOCHS-1;
  host_ep_t  : 0..FENCES;
  link_n_t   : 0..LINK_DEPTH;
  link_i_t   : 0..LINK_DEPTH-1;
  queue_n_t  : 0..QUEUE_DEPTH;
  queue_i_t  : 0..QUEUE_DEPTH-1;
  wb_i_t     : 0..WB_ENTRIES-1;
  dpt_i_t    : 0..DPT_ENTRIES-1;
  log_n_t    : 0..LOG_ENTRIES;
  log_i_t    : 0..LOG_ENTRIES-1;
  fence_n_t  : 0..FENCES;
  fence_i_t  : 0..FENCES-1;
  rsp_n_t    : 0..RSP_DEPTH;
  rsp_i_t    : 0..RSP_DEPTH-1;

  op_t       : enum { READ, WRITE, FENCE };
  status_t   : enum { OK, MEDIA_ERR };
  verdict_t  : enum { SERVE, START, WAIT };
  fill_st_t  : enum { F_IDLE, F_REQUESTED, F_BUFFERED, F_WRITTEN };
  drain_st_t : enum { D_CLEAN, D_UNSENT, D_SENT, D_ACKED };

  request_t : record
    op     : op_t;
    line   : line_t;
    data   : data_t;
    tag    : tag_t;
  end;

  host_t : record
    busy   : boolean;
    op     : op_t;
    line   : line_t;
    expect : data_t;
    epoch  : host_ep_t;
  end;

  response_t : record
    valid  : boolean;
    op     : op_t;
    data   : data_t;
    status : status_t;
  end;

  frame_t : record
    valid : boolean;
    page  : page_t;
    dirty : array [pos_t] of boolean;
    epoch : epoch_t;
  end;

  fill_t : record
    active : boolean;
    page   : page_t;
    first  : pos_t;
    victim : boolean;
    reader : boolean;
    tag    : tag_t;
    state  : array [pos_t] of fill_st_t;
    data   : array [pos_t] of data_t;
  end;

  wb_t : record
    valid : boolean;
    line  : line_t;
    data  : data_t;
    epoch : epoch_t;
    sent  : boolean;
  end;

  dpt_t : record
    valid : boolean;
    page  : page_t;
    epoch : epoch_t;
    state : array [pos_t] of drain_st_t;
  end;

  log_t : record
    page  : page_t;
    epoch : epoch_t;
  end;

  fence_t : record
    tag   : tag_t;
    epoch : epoch_t;
  end;

  media_req_t : record
    valid : boolean;
    write : boolean;
    data  : data_t;
  end;

  media_rsp_t : record
    ack  : boolean;
    line : line_t;
    data : data_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- host
  host        : array [tag_t] of host_t;
  writes_sent : 0..WRITES;
  fences_sent : 0..FENCES;
  reads_sent  : 0..READS;
  host_epoch  : host_ep_t;
  host_latest : array [line_t] of data_t;
  media_resets: 0..1;

  -- link FIFOs
  link_q      : array [link_i_t] of request_t;
  link_count  : link_n_t;
  response    : array [tag_t] of response_t;

  -- slice
  queue       : array [queue_i_t] of request_t;
  queue_count : queue_n_t;
  frame       : frame_t;
  dram        : array [pos_t] of data_t;
  fill        : fill_t;
  wb          : array [wb_i_t] of wb_t;
  dpt         : array [dpt_i_t] of dpt_t;
  log         : array [log_i_t] of log_t;
  log_count   : log_n_t;
  fence_q     : array [fence_i_t] of fence_t;
  fence_count : fence_n_t;
  current     : epoch_t;
  oldest      : epoch_t;

  -- media
  media       : array [line_t] of data_t;
  media_req   : array [line_t] of media_req_t;
  media_rsp   : array [rsp_i_t] of media_rsp_t;
  rsp_count   : rsp_n_t;

  -- write history, not hardware
  write_line  : array [write_t] of line_t;
  write_epoch : array [write_t] of host_ep_t;
  applied     : array [line_t] of data_t;

-- ---------------------------------------------------------------------------
-- Address helpers
-- ---------------------------------------------------------------------------

function page_of(l : line_t) : page_t;
begin
  return l / LINES;
end;

function pos_of(l : line_t) : pos_t;
begin
  return l % LINES;
end;

function line_at(p : page_t; i : pos_t) : line_t;
begin
  return p * LINES + i;
end;

-- ---------------------------------------------------------------------------
-- Table lookups
-- ---------------------------------------------------------------------------

function frame_dirty() : boolean;
begin
  return frame.valid & (exists i : pos_t do frame.dirty[i] end);
end;

function wb_has_line(l : line_t) : boolean;
begin
  return exists k : wb_i_t do wb[k].valid & wb[k].line = l end;
end;

function wb_has_page(p : page_t) : boolean;
begin
  return exists k : wb_i_t do wb[k].valid & page_of(wb[k].line) = p end;
end;

function dpt_has_page(p : page_t) : boolean;
begin
  return exists k : dpt_i_t do dpt[k].valid & dpt[k].page = p end;
end;

-- the page under drain: DRAM lines still to be read and sent
function under_drain(p : page_t) : boolean;
begin
  return exists k : dpt_i_t do
           dpt[k].valid & dpt[k].page = p
           & (exists i : pos_t do dpt[k].state[i] = D_UNSENT end)
         end;
end;

function write_outstanding(l : line_t) : boolean;
begin
  return (media_req[l].valid & media_req[l].write)
       | (exists k : rsp_i_t do k < rsp_count & media_rsp[k].ack & media_rsp[k].line = l end);
end;

function queue_has_fence() : boolean;
begin
  return exists k : queue_i_t do k < queue_count & queue[k].op = FENCE end;
end;

-- an older queue entry that the request may not pass
function held_behind(r : request_t; upto : queue_n_t) : boolean;
begin
  return exists k : queue_i_t do
           k < upto
           & ( (r.op != FENCE & queue[k].op != FENCE & page_of(queue[k].line) = page_of(r.line))
             | (r.op = FENCE & queue[k].op != READ)
             | (r.op = WRITE & queue[k].op = FENCE) )
         end;
end;

-- ---------------------------------------------------------------------------
-- Epochs
-- ---------------------------------------------------------------------------

function closed_count() : 0..EPOCHS-1;
begin
  return (current + EPOCHS - oldest) % EPOCHS;
end;

-- An epoch also waits for every eviction line, held or still to be read,
-- because the drain skips the log entry of a frame under eviction.
function epoch_pending(e : epoch_t) : boolean;
begin
  return (exists k : log_i_t do k < log_count & log[k].epoch = e end)
       | (exists k : dpt_i_t do dpt[k].valid & dpt[k].epoch = e end)
       | (exists k : wb_i_t do wb[k].valid end)
       | (fill.active & fill.victim & frame_dirty());
end;

-- ---------------------------------------------------------------------------
-- Pipeline decision
-- ---------------------------------------------------------------------------

function verdict(r : request_t) : verdict_t;
var p : page_t;
begin
  if r.op = FENCE then
    if closed_count() = MAX_CLOSED then return WAIT; end;
    return SERVE;
  end;

  p := page_of(r.line);

  -- page being filled or evicted
  if fill.active & fill.page = p then return WAIT; end;
  if fill.active & frame.valid & frame.page = p then return WAIT; end;

  -- hit
  if frame.valid & frame.page = p then
    if r.op = READ then
      if under_drain(p) then return WAIT; end;
      return SERVE;
    end;
    if dpt_has_page(p) then return WAIT; end;
    if frame_dirty() & frame.epoch != current then return WAIT; end;
    if !frame_dirty() & log_count = LOG_ENTRIES then return WAIT; end;
    return SERVE;
  end;

  -- miss
  if r.op = READ & wb_has_line(r.line) then return SERVE; end;
  if wb_has_page(p) | dpt_has_page(p) then return WAIT; end;
  if fill.active then return WAIT; end;

  -- victim choice
  if frame.valid & dpt_has_page(frame.page) then return WAIT; end;
  if frame_dirty() & frame.epoch != oldest then return WAIT; end;
  return START;
end;

-- ---------------------------------------------------------------------------
-- Responses
-- ---------------------------------------------------------------------------

procedure respond(r : request_t; d : data_t; s : status_t);
begin
  if response[r.tag].valid then
    error "two responses for one tag";
  end;
  response[r.tag].valid := true;
  response[r.tag].op := r.op;
  if r.op = READ then
    response[r.tag].data := d;
  end;
  response[r.tag].status := s;
end;

-- ---------------------------------------------------------------------------
-- Request execution
-- ---------------------------------------------------------------------------

procedure serve(r : request_t);
var i : pos_t;
begin
  if r.op = FENCE then
    fence_q[fence_count].tag := r.tag;
    fence_q[fence_count].epoch := current;
    fence_count := fence_count + 1;
    current := (current + 1) % EPOCHS;
    return;
  end;

  i := pos_of(r.line);

  -- read from the frame or from a pending eviction line
  if r.op = READ then
    if frame.valid & frame.page = page_of(r.line) then
      respond(r, dram[i], OK);
    else
      for k : wb_i_t do
        if wb[k].valid & wb[k].line = r.line then
          respond(r, wb[k].data, OK);
        end;
      end;
    end;
    return;
  end;

  -- write hit
  if !frame_dirty() then
    log[log_count].page := frame.page;
    log[log_count].epoch := current;
    log_count := log_count + 1;
  end;
  frame.epoch := current;
  frame.dirty[i] := true;
  dram[i] := r.data;
  applied[r.line] := r.data;
  respond(r, 0, OK);
end;

procedure start_fill(r : request_t);
begin
  fill.active := true;
  fill.page := page_of(r.line);
  fill.first := pos_of(r.line);
  fill.victim := frame.valid;
  fill.reader := (r.op = READ);
  if r.op = READ then
    fill.tag := r.tag;
  end;
  for i : pos_t do
    fill.state[i] := F_IDLE;
    undefine fill.data[i];
  end;
end;

procedure queue_push(r : request_t);
begin
  queue[queue_count] := r;
  queue_count := queue_count + 1;
end;

procedure queue_remove(j : queue_i_t);
begin
  for k : queue_i_t do
    if k >= j & k + 1 < queue_count then
      queue[k] := queue[k + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

procedure link_pop();
begin
  for k : link_i_t do
    if k + 1 < link_count then
      link_q[k] := link_q[k + 1];
    end;
  end;
  link_count := link_count - 1;
  undefine link_q[link_count];
end;

-- ---------------------------------------------------------------------------
-- Start state
-- ---------------------------------------------------------------------------

startstate "idle"
begin
  undefine host;
  for t : tag_t do
    host[t].busy := false;
  end;
  reads_sent := 0;
  writes_sent := 0;
  fences_sent := 0;
  media_resets := 0;
  host_epoch := 0;
  for l : line_t do
    host_latest[l] := 0;
    applied[l] := 0;
    media[l] := 0;
  end;

  undefine link_q;
  link_count := 0;
  undefine response;
  for t : tag_t do
    response[t].valid := false;
  end;

  undefine queue;
  queue_count := 0;
  undefine frame;
  frame.valid := false;
  undefine dram;
  undefine fill;
  fill.active := false;
  undefine wb;
  for k : wb_i_t do
    wb[k].valid := false;
  end;
  undefine dpt;
  for k : dpt_i_t do
    dpt[k].valid := false;
  end;
  undefine log;
  log_count := 0;
  undefine fence_q;
  fence_count := 0;
  current := 0;
  oldest := 0;

  undefine media_req;
  for l : line_t do
    media_req[l].valid := false;
  end;
  undefine media_rsp;
  rsp_count := 0;

  undefine write_line;
  undefine write_epoch;
end;

-- ---------------------------------------------------------------------------
-- Host
-- ---------------------------------------------------------------------------

ruleset t : tag_t; l : line_t do

  rule "host read"
    !host[t].busy & link_count < LINK_DEPTH & reads_sent < READS
  ==>
  begin
    reads_sent := reads_sent + 1;
    host[t].busy := true;
    host[t].op := READ;
    host[t].line := l;
    host[t].expect := host_latest[l];
    link_q[link_count].op := READ;
    link_q[link_count].line := l;
    link_q[link_count].tag := t;
    link_count := link_count + 1;
  end;

  rule "host write"
    !host[t].busy & link_count < LINK_DEPTH & writes_sent < WRITES
  ==>
  begin
    writes_sent := writes_sent + 1;
    write_line[writes_sent] := l;
    write_epoch[writes_sent] := host_epoch;
    host_latest[l] := writes_sent;
    host[t].busy := true;
    host[t].op := WRITE;
    host[t].line := l;
    link_q[link_count].op := WRITE;
    link_q[link_count].line := l;
    link_q[link_count].data := writes_sent;
    link_q[link_count].tag := t;
    link_count := link_count + 1;
  end;

end;

ruleset t : tag_t do

  rule "host fence"
    !host[t].busy & link_count < LINK_DEPTH & fences_sent < FENCES
  ==>
  begin
    fences_sent := fences_sent + 1;
    host[t].busy := true;
    host[t].op := FENCE;
    host[t].epoch := host_epoch;
    host_epoch := host_epoch + 1;
    link_q[link_count].op := FENCE;
    link_q[link_count].tag := t;
    link_count := link_count + 1;
  end;

  rule "host takes response"
    response[t].valid
  ==>
  begin
    if !host[t].busy then
      error "response to a tag with no request";
    end;
    if response[t].op != host[t].op then
      error "response of the wrong kind";
    end;
    if host[t].op = READ & response[t].data != host[t].expect then
      error "read did not return the last write";
    end;
    if host[t].op = FENCE & response[t].status = OK then
      for w : write_t do
        if !isundefined(write_line[w]) then
          if write_epoch[w] <= host[t].epoch & media[write_line[w]] < w then
            error "fence acknowledged before an older write reached media";
          end;
        end;
      end;
    end;
    undefine host[t];
    host[t].busy := false;
    undefine response[t];
    response[t].valid := false;
  end;

end;

-- ---------------------------------------------------------------------------
-- Ingress and replay
-- ---------------------------------------------------------------------------

-- A write stalls at the FIFO head while a fence waits in the queue, so
-- that it cannot join the epoch that the fence has still to close. A read
-- that starts a fill is answered by the fill and leaves no queue entry.
rule "ingress"
  link_count > 0
  & !(link_q[0].op = WRITE & queue_has_fence())
  & queue_count < QUEUE_DEPTH
==>
var r : request_t;
    v : verdict_t;
begin
  r := link_q[0];
  link_pop();
  if held_behind(r, queue_count) then
    queue_push(r);
  else
    v := verdict(r);
    if v = SERVE then
      serve(r);
    elsif v = START then
      start_fill(r);
      if r.op = WRITE then
        queue_push(r);
      end;
    else
      queue_push(r);
    end;
  end;
end;

ruleset j : queue_i_t do

  rule "replay"
    j < queue_count
    & !held_behind(queue[j], j)
    & verdict(queue[j]) != WAIT
  ==>
  var r : request_t;
  begin
    r := queue[j];
    if verdict(r) = SERVE then
      serve(r);
      queue_remove(j);
    else
      start_fill(r);
      if r.op = READ then
        queue_remove(j);
      end;
    end;
  end;

end;

-- ---------------------------------------------------------------------------
-- Fill and eviction
-- ---------------------------------------------------------------------------

ruleset i : pos_t do

  rule "fill issues media read"
    fill.active & fill.state[i] = F_IDLE
    & (i = fill.first | fill.state[fill.first] != F_IDLE)
    & !(exists k : pos_t do fill.state[k] = F_REQUESTED | fill.state[k] = F_BUFFERED end)
    & !media_req[line_at(fill.page, i)].valid
  ==>
  begin
    media_req[line_at(fill.page, i)].valid := true;
    media_req[line_at(fill.page, i)].write := false;
    fill.state[i] := F_REQUESTED;
  end;

  rule "victim line to writeback buffer"
    fill.active & fill.victim & frame.dirty[i]
    & (exists k : wb_i_t do !wb[k].valid end)
  ==>
  var placed : boolean;
  begin
    placed := false;
    for k : wb_i_t do
      if !placed & !wb[k].valid then
        wb[k].valid := true;
        wb[k].line := line_at(frame.page, i);
        wb[k].data := dram[i];
        wb[k].epoch := frame.epoch;
        wb[k].sent := false;
        placed := true;
      end;
    end;
    frame.dirty[i] := false;
  end;

  -- Victim lines are moved one at a time, so a fill line may be written
  -- as soon as the victim line in its place is clean or held in the buffer.
  rule "fill writes line to DRAM"
    fill.active & fill.state[i] = F_BUFFERED
    & !(fill.victim & frame.dirty[i])
  ==>
  begin
    dram[i] := fill.data[i];
    fill.state[i] := F_WRITTEN;
    undefine fill.data[i];
  end;

end;

rule "fill completes"
  fill.active & (forall i : pos_t do fill.state[i] = F_WRITTEN end)
==>
begin
  frame.valid := true;
  frame.page := fill.page;
  for i : pos_t do
    frame.dirty[i] := false;
  end;
  undefine frame.epoch;
  undefine fill;
  fill.active := false;
end;

ruleset k : wb_i_t do

  rule "eviction line to media"
    wb[k].valid & !wb[k].sent & !media_req[wb[k].line].valid
  ==>
  begin
    if wb[k].epoch != oldest then
      error "eviction write issued ahead of an older epoch";
    end;
    if write_outstanding(wb[k].line) then
      error "two writes to one media line outstanding";
    end;
    media_req[wb[k].line].valid := true;
    media_req[wb[k].line].write := true;
    media_req[wb[k].line].data := wb[k].data;
    wb[k].sent := true;
  end;

end;

-- ---------------------------------------------------------------------------
-- Drain
-- ---------------------------------------------------------------------------

function drain_match(g : log_t) : boolean;
begin
  return frame.valid & frame.page = g.page & frame_dirty() & frame.epoch = g.epoch
         & !(fill.active & fill.victim);
end;

-- The lookup of a frame under eviction finds no match, and its dirty lines
-- reach media as eviction lines of the same epoch.
rule "drain takes log entry"
  log_count > 0 & log[0].epoch = oldest & oldest != current
  & (!drain_match(log[0]) | (exists k : dpt_i_t do !dpt[k].valid end))
==>
var placed : boolean;
begin
  if drain_match(log[0]) then
    placed := false;
    for k : dpt_i_t do
      if !placed & !dpt[k].valid then
        dpt[k].valid := true;
        dpt[k].page := log[0].page;
        dpt[k].epoch := log[0].epoch;
        for i : pos_t do
          if frame.dirty[i] then
            dpt[k].state[i] := D_UNSENT;
          else
            dpt[k].state[i] := D_CLEAN;
          end;
        end;
        placed := true;
      end;
    end;
  end;

  for k : log_i_t do
    if k + 1 < log_count then
      log[k] := log[k + 1];
    end;
  end;
  log_count := log_count - 1;
  undefine log[log_count];
end;

ruleset k : dpt_i_t; i : pos_t do

  rule "drain line to media"
    dpt[k].valid & dpt[k].state[i] = D_UNSENT
    & !media_req[line_at(dpt[k].page, i)].valid
  ==>
  begin
    if write_outstanding(line_at(dpt[k].page, i)) then
      error "two writes to one media line outstanding";
    end;
    media_req[line_at(dpt[k].page, i)].valid := true;
    media_req[line_at(dpt[k].page, i)].write := true;
    media_req[line_at(dpt[k].page, i)].data := dram[i];
    dpt[k].state[i] := D_SENT;
  end;

end;

-- The clean is a compare-and-write at the last ack of the page.
ruleset k : dpt_i_t do

  rule "drain page done"
    dpt[k].valid
    & (forall i : pos_t do dpt[k].state[i] = D_CLEAN | dpt[k].state[i] = D_ACKED end)
  ==>
  begin
    if frame.valid & frame.page = dpt[k].page & frame_dirty() & frame.epoch = dpt[k].epoch then
      for i : pos_t do
        frame.dirty[i] := false;
      end;
      undefine frame.epoch;
    end;
    undefine dpt[k];
    dpt[k].valid := false;
  end;

end;

-- ---------------------------------------------------------------------------
-- Epoch tracker
-- ---------------------------------------------------------------------------

rule "oldest epoch completes"
  oldest != current & !epoch_pending(oldest)
==>
begin
  while fence_count > 0 & fence_q[0].epoch = oldest do
    if response[fence_q[0].tag].valid then
      error "two responses for one tag";
    end;
    response[fence_q[0].tag].valid := true;
    response[fence_q[0].tag].op := FENCE;
    response[fence_q[0].tag].status := OK;
    for k : fence_i_t do
      if k + 1 < fence_count then
        fence_q[k] := fence_q[k + 1];
      end;
    end;
    fence_count := fence_count - 1;
    undefine fence_q[fence_count];
  end;
  oldest := (oldest + 1) % EPOCHS;
end;

rule "full log closes epoch"
  log_count = LOG_ENTRIES & closed_count() < MAX_CLOSED
  & (exists k : log_i_t do log[k].epoch = current end)
==>
begin
  current := (current + 1) % EPOCHS;
end;

-- ---------------------------------------------------------------------------
-- Media
-- ---------------------------------------------------------------------------

ruleset l : line_t do

  rule "media serves request"
    media_req[l].valid & rsp_count < RSP_DEPTH
  ==>
  begin
    media_rsp[rsp_count].line := l;
    if media_req[l].write then
      media[l] := media_req[l].data;
      media_rsp[rsp_count].ack := true;
    else
      media_rsp[rsp_count].ack := false;
      media_rsp[rsp_count].data := media[l];
    end;
    rsp_count := rsp_count + 1;
    undefine media_req[l];
    media_req[l].valid := false;
  end;

end;

-- Every response is taken in the cycle that it is presented.
rule "slice takes media response"
  rsp_count > 0
==>
var m : media_rsp_t;
    r : request_t;
    matched : boolean;
    p : page_t;
    i : pos_t;
begin
  m := media_rsp[0];
  for k : rsp_i_t do
    if k + 1 < rsp_count then
      media_rsp[k] := media_rsp[k + 1];
    end;
  end;
  rsp_count := rsp_count - 1;
  undefine media_rsp[rsp_count];

  p := page_of(m.line);
  i := pos_of(m.line);
  matched := false;

  if m.ack then
    for k : wb_i_t do
      if !matched & wb[k].valid & wb[k].sent & wb[k].line = m.line then
        undefine wb[k];
        wb[k].valid := false;
        matched := true;
      end;
    end;
    for k : dpt_i_t do
      if !matched & dpt[k].valid & dpt[k].page = p & dpt[k].state[i] = D_SENT then
        dpt[k].state[i] := D_ACKED;
        matched := true;
      end;
    end;
    if !matched then
      error "media ack that no write expects";
    end;
  else
    if !(fill.active & fill.page = p & fill.state[i] = F_REQUESTED) then
      error "media read data that no fill expects";
    end;
    fill.state[i] := F_BUFFERED;
    fill.data[i] := m.data;

    -- critical line to the host
    if i = fill.first & fill.reader then
      r.op := READ;
      r.tag := fill.tag;
      respond(r, m.data, OK);
      fill.reader := false;
      undefine fill.tag;
    end;
  end;
end;

-- Outstanding requests are lost. Fill reads and held eviction lines are
-- sent again, and every page in the draining-page table is read from DRAM
-- and written again, because its dirty bits are still set.
rule "media reset"
  media_resets = 0
==>
begin
  media_resets := 1;
  undefine media_req;
  for l : line_t do
    media_req[l].valid := false;
  end;
  undefine media_rsp;
  rsp_count := 0;

  if fill.active then
    for i : pos_t do
      if fill.state[i] = F_REQUESTED then
        fill.state[i] := F_IDLE;
      end;
    end;
  end;
  for k : wb_i_t do
    if wb[k].valid then
      wb[k].sent := false;
    end;
  end;
  for k : dpt_i_t do
    if dpt[k].valid then
      for i : pos_t do
        if dpt[k].state[i] = D_SENT | dpt[k].state[i] = D_ACKED then
          dpt[k].state[i] := D_UNSENT;
        end;
      end;
    end;
  end;
end;

-- ---------------------------------------------------------------------------
-- Ownership
-- ---------------------------------------------------------------------------

-- The latest data of a line that media does not hold has exactly one
-- owner: the frame with the line's dirty bit set, or an eviction entry.
ruleset l : line_t do

  invariant "one owner of the latest data"
    media[l] = applied[l]
    | ( (frame.valid & frame.page = page_of(l) & frame.dirty[pos_of(l)]
         & dram[pos_of(l)] = applied[l])
        != (exists k : wb_i_t do wb[k].valid & wb[k].line = l & wb[k].data = applied[l] end) );

  invariant "resident line is current"
    !(frame.valid & frame.page = page_of(l) & !(fill.active & fill.victim))
    | dram[pos_of(l)] = applied[l];

end;

-- ---------------------------------------------------------------------------
-- Order
-- ---------------------------------------------------------------------------

-- Media never holds a write of one host epoch while a write of an earlier
-- host epoch to another line is neither on media nor overwritten there.
ruleset a : line_t; b : line_t; w : write_t do

  invariant "media holds a prefix of the epochs"
    media[b] = 0
    | isundefined(write_line[w])
    | write_line[w] != a
    | media[a] >= w
    | write_epoch[w] >= write_epoch[media[b]];

end;

-- ---------------------------------------------------------------------------
-- Progress
-- ---------------------------------------------------------------------------

-- Host budgets and resets are bounded, so a state in which no rule can
-- fire is a deadlock unless every request has completed. Such a state
-- keeps this rule enabled.
rule "quiescent"
  link_count = 0 & queue_count = 0 & fence_count = 0
  & (forall t : tag_t do !host[t].busy & !response[t].valid end)
  & rsp_count = 0 & !fill.active
==>
begin
end;
