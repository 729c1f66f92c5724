-- Page ownership pipeline model

const
  NUM_QUEUES: 2;
  NUM_PAGES: 3;
  PAGE_WORDS: 2;
  MAX_WORDS: 3;
  MAX_PACKETS: 6;
  CREDITS: 2;

type
  queue_t: 0..NUM_QUEUES - 1;
  page_t: scalarset(NUM_PAGES);
  offset_t: 0..PAGE_WORDS;
  index_t: 0..MAX_WORDS - 1;
  length_t: 1..MAX_WORDS;
  seq_t: 0..1;
  count_t: 0..NUM_PAGES;
  credit_t: 0..CREDITS;

  tag_t: record
    queue: queue_t;
    seq: seq_t;
    index: index_t;
  end;

  position_t: record
    page: page_t;
    offset: offset_t;
  end;

  tail_t: record
    held: boolean;
    page: page_t;
    offset: offset_t;
  end;

  -- admission stage register, the input of the tail update
  entry_t: record
    valid: boolean;
    abort: boolean;
    queue: queue_t;
    index: index_t;
    length: length_t;
  end;

  write_t: record
    valid: boolean;
    queue: queue_t;
    page: page_t;
    offset: offset_t;
    tag: tag_t;
    last: boolean;
    length: length_t;
  end;

  read_t: record
    valid: boolean;
    page: page_t;
    offset: offset_t;
    tag: tag_t;
  end;

  -- packet in the tail update, with its rollback state
  packet_t: record
    open: boolean;
    queue: queue_t;
    seq: seq_t;
    reserved: count_t;
    pops: count_t;
    first: page_t;
    last: page_t;
    saved: tail_t;
  end;

  walker_t: record
    count: count_t;
    head: page_t;
    last: page_t;
  end;

  line_t: record
    active: boolean;
    queue: queue_t;
    length: length_t;
    next: index_t;
  end;

  request_t: record
    valid: boolean;
    queue: queue_t;
    length: length_t;
  end;

  reader_t: record
    busy: boolean;
    queue: queue_t;
    length: length_t;
    index: index_t;
    seq: seq_t;
    page: page_t;
    offset: offset_t;
  end;

  lengths_t: record
    count: 0..MAX_PACKETS;
    length: array[0..MAX_PACKETS - 1] of length_t;
  end;

  state_t: record
    free: array[page_t] of boolean;
    link: array[page_t] of page_t;
    memory: array[page_t] of array[0..PAGE_WORDS - 1] of tag_t;
    tail: array[queue_t] of tail_t;
    head: array[queue_t] of position_t;
    reserved: count_t;
    write_seq: array[queue_t] of seq_t;
    read_seq: array[queue_t] of seq_t;
    line: line_t;
    admitted: entry_t;
    packet: packet_t;
    write1: write_t;
    write2: write_t;
    walker: walker_t;
    notice: array[queue_t] of boolean;
    enqueue: request_t;
    scheduler: array[queue_t] of lengths_t;
    ready: boolean;
    request: request_t;
    reader: reader_t;
    read1: read_t;
    read2: read_t;
    credits: credit_t;
  end;

var
  s: state_t;

-- Helpers

function pages_needed(length: length_t): count_t;
begin
  return (length + PAGE_WORDS - 1) / PAGE_WORDS;
end;

function free_count(st: state_t): count_t;
var
  count: count_t;
begin
  count := 0;
  for p: page_t do
    if st.free[p] then
      count := count + 1;
    endif;
  end;
  return count;
end;

function words_owed(st: state_t): 0..2 * MAX_WORDS;
var
  owed: 0..2 * MAX_WORDS;
begin
  owed := 0;
  if st.reader.busy then
    owed := st.reader.length - st.reader.index;
  endif;
  if st.request.valid then
    owed := owed + st.request.length;
  endif;
  return owed;
end;

procedure clear_write(var w: write_t);
begin
  undefine w;
  w.valid := false;
end;

procedure clear_read(var r: read_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_request(var r: request_t);
begin
  undefine r;
  r.valid := false;
end;

-- Return a page to the free stack
procedure push_page(var n: state_t; p: page_t);
begin
  assert !s.free[p] & !n.free[p] "page pushed while already free";
  n.free[p] := true;
  undefine n.link[p];
end;

-- Count the places that hold page p
function places(st: state_t; p: page_t): 0..NUM_PAGES + NUM_QUEUES + 1;
var
  count: 0..NUM_PAGES + NUM_QUEUES + 1;
  page: page_t;
  done: boolean;
begin
  count := 0;
  if st.free[p] then
    count := count + 1;
  endif;

  -- walker chain
  if st.walker.count > 0 then
    page := st.walker.head;
    for i: 1..NUM_PAGES do
      if i <= st.walker.count then
        if page = p then
          count := count + 1;
        endif;
        if i < st.walker.count then
          assert !isundefined(st.link[page]) "walker chain is broken";
          page := st.link[page];
        endif;
      endif;
    end;
  endif;

  -- queue chains from the head, or the reader's page, to the tail
  for q: queue_t do
    if st.tail[q].held then
      if st.reader.busy & st.reader.queue = q then
        page := st.reader.page;
      else
        assert !isundefined(st.head[q].page) "held queue without a head";
        page := st.head[q].page;
      endif;
      done := false;
      for i: 1..NUM_PAGES do
        if !done then
          if page = p then
            count := count + 1;
          endif;
          if page = st.tail[q].page then
            done := true;
          else
            assert !isundefined(st.link[page]) "queue chain is broken";
            page := st.link[page];
          endif;
        endif;
      end;
      assert done "queue chain does not reach its tail";
    endif;
  end;
  return count;
end;

-- A queue with nothing left to read, write or announce must not hold a page
function quiet(st: state_t; q: queue_t): boolean;
begin
  return !st.notice[q]
       & !(st.packet.open & st.packet.queue = q)
       & !(st.admitted.valid & st.admitted.queue = q)
       & !(st.write1.valid & st.write1.queue = q)
       & !(st.write2.valid & st.write2.queue = q)
       & !(st.enqueue.valid & st.enqueue.queue = q)
       & st.scheduler[q].count = 0
       & !(st.request.valid & st.request.queue = q)
       & !(st.reader.busy & st.reader.queue = q);
end;

-- Startstate

startstate
begin
  undefine s;
  for p: page_t do
    s.free[p] := true;
  end;
  for q: queue_t do
    s.tail[q].held := false;
    s.write_seq[q] := 0;
    s.read_seq[q] := 0;
    s.notice[q] := false;
    s.scheduler[q].count := 0;
  end;
  s.reserved := 0;
  s.line.active := false;
  s.admitted.valid := false;
  s.packet.open := false;
  s.write1.valid := false;
  s.write2.valid := false;
  s.walker.count := 0;
  s.enqueue.valid := false;
  s.ready := false;
  s.request.valid := false;
  s.reader.busy := false;
  s.read1.valid := false;
  s.read2.valid := false;
  s.credits := CREDITS;
end;

-- One core clock edge
--
-- The procedure computes every register from the values before the edge (s)
-- into the values after it (n). The line action, the scheduler's request,
-- the returned egress credit and the page on top of the free stack are the
-- inputs of the cycle. Pages are a scalarset, so the stack's order is left
-- free and any free page may be popped.

function pop_needed(st: state_t): boolean;
begin
  return st.admitted.valid & !st.admitted.abort
       & (!st.tail[st.admitted.queue].held | st.tail[st.admitted.queue].offset = PAGE_WORDS);
end;

-- Allow each distinct input once
-- line_action 0 is a gap, 1 the next word or a new packet, 2 an abort entry.
function inputs_allowed(line_action: 0..2; line_queue: queue_t; line_length: length_t;
                        request_queue: 0..NUM_QUEUES; credit_return: boolean): boolean;
begin
  return (line_action != 1 | s.line.active | s.reserved + pages_needed(line_length) <= free_count(s))
       & ((line_action = 1 & !s.line.active) | (line_queue = 0 & line_length = 1))
       & (line_action != 2 | s.line.active)
       & (request_queue = NUM_QUEUES | s.scheduler[request_queue].count > 0)
       & (!credit_return | s.credits < CREDITS);
end;

procedure clock_edge(line_action: 0..2; line_queue: queue_t; line_length: length_t;
                     request_queue: 0..NUM_QUEUES; credit_return: boolean; pop_page: page_t);
var
  n: state_t;
  q: queue_t;
  p: page_t;
  position: position_t;
  release: boolean;
  release_queue: queue_t;
  issue: boolean;
  last_read: boolean;
  reads: reader_t;
  pops: count_t;
  aborting: boolean;
begin
  n := s;

  -- Land the bank write and commit
  -- The aborted packet's words still on the write path land beyond the
  -- restored tail or on pages the walker returns. Nothing may read them, so
  -- the model drops them to save states.
  aborting := s.admitted.valid & s.admitted.abort;
  clear_request(n.enqueue);
  if s.write2.valid & !(aborting & s.write2.queue = s.packet.queue & s.write2.tag.seq = s.packet.seq) then
    if !s.free[s.write2.page] then
      n.memory[s.write2.page][s.write2.offset] := s.write2.tag;
    endif;
    if s.write2.last then
      n.enqueue.valid := true;
      n.enqueue.queue := s.write2.queue;
      n.enqueue.length := s.write2.length;
    endif;
  endif;
  n.write2 := s.write1;
  if s.write1.valid & aborting & s.write1.queue = s.packet.queue & s.write1.tag.seq = s.packet.seq then
    clear_write(n.write2);
  endif;

  -- Sample the read at the macro
  if s.read2.valid then
    assert !(s.write2.valid & s.write2.page = s.read2.page & s.write2.offset = s.read2.offset)
      "read and write of one word on one edge";
    assert !isundefined(s.memory[s.read2.page][s.read2.offset].queue) "read of an unwritten word";
    assert s.memory[s.read2.page][s.read2.offset] = s.read2.tag "word read differs from word written";

    -- forget the word once it is read
    undefine n.memory[s.read2.page][s.read2.offset];
  endif;
  n.read2 := s.read1;

  -- Take the commit pulse into the scheduler
  if s.enqueue.valid then
    q := s.enqueue.queue;
    assert n.scheduler[q].count < MAX_PACKETS "scheduler list overflow";
    n.scheduler[q].length[n.scheduler[q].count] := s.enqueue.length;
    n.scheduler[q].count := n.scheduler[q].count + 1;
  endif;

  -- Serve one drain notice
  -- The notice was registered at an earlier edge, so the head written back
  -- by the last read is already in the queue table when it is compared here.
  release := false;
  for i: queue_t do
    if s.notice[i] & !release then
      release := true;
      release_queue := i;
    endif;
  end;
  if release then
    q := release_queue;
    n.notice[q] := false;
    -- The queue table's head is stale while a packet of the queue is being
    -- read, and its page may already be reused by the same queue, so a
    -- queue with a read in progress is never released.
    release := s.tail[q].held
             & !(s.reader.busy & s.reader.queue = q)
             & !(s.request.valid & s.request.queue = q)
             & s.head[q].page = s.tail[q].page
             & s.head[q].offset = s.tail[q].offset
             & !(s.packet.open & s.packet.queue = q)
             & !(s.admitted.valid & s.admitted.queue = q);
  endif;
  if release then
    push_page(n, s.tail[q].page);
    undefine n.tail[q];
    n.tail[q].held := false;
    undefine n.head[q];
  endif;

  -- Step the free walker on the enqueue push port
  if s.walker.count > 0 & !release then
    push_page(n, s.walker.head);
    undefine n.memory[s.walker.head];
    n.walker.count := s.walker.count - 1;
    if n.walker.count = 0 then
      undefine n.walker;
      n.walker.count := 0;
    else
      n.walker.head := s.link[s.walker.head];
    endif;
  endif;

  -- Tail update
  if s.admitted.valid & s.admitted.abort then
    q := s.admitted.queue;
    assert s.packet.open & s.packet.queue = q "abort without an open packet";

    -- roll back to the state saved at the first word
    n.tail[q] := s.packet.saved;
    if !s.packet.saved.held then
      undefine n.head[q];
    endif;
    n.notice[q] := true;
    n.reserved := n.reserved - s.packet.reserved;

    -- hand the popped pages to the walker
    -- The abort entry writes no word, so the link write port is free to
    -- append this chain behind the one the walker is still returning.
    if s.packet.pops > 0 then
      if n.walker.count = 0 then
        n.walker.count := s.packet.pops;
        n.walker.head := s.packet.first;
        n.walker.last := s.packet.last;
      else
        n.link[s.walker.last] := s.packet.first;
        n.walker.count := n.walker.count + s.packet.pops;
        n.walker.last := s.packet.last;
      endif;
    endif;
    -- forget the words behind the restored tail
    if s.packet.saved.held then
      for o: 0..PAGE_WORDS - 1 do
        if o >= s.packet.saved.offset then
          undefine n.memory[s.packet.saved.page][o];
        endif;
      end;
    endif;
    undefine n.packet;
    n.packet.open := false;
    clear_write(n.write1);

  elsif s.admitted.valid then
    q := s.admitted.queue;

    -- save the rollback state at the first word
    if s.admitted.index = 0 then
      assert !s.packet.open "first word while a packet is open";
      n.packet.open := true;
      n.packet.queue := q;
      n.packet.seq := s.write_seq[q];
      n.packet.reserved := pages_needed(s.admitted.length);
      n.packet.pops := 0;
      undefine n.packet.first;
      undefine n.packet.last;
      n.packet.saved := s.tail[q];
    else
      assert s.packet.open & s.packet.queue = q "word without an open packet";
    endif;

    -- pop a page at a page boundary
    pops := n.packet.pops;
    if !s.tail[q].held | s.tail[q].offset = PAGE_WORDS then
      assert n.packet.reserved > 0 "pop beyond the reservation";
      p := pop_page;
      assert s.free[p] "pop from an empty stack";
      -- Clear the page's words at the pop, not at the push, because the last
      -- read issued before the push is sampled one edge after it.
      n.free[p] := false;
      undefine n.memory[p];
      if !s.tail[q].held then
        n.head[q].page := p;
        n.head[q].offset := 0;
      else
        n.link[s.tail[q].page] := p;
      endif;
      if pops = 0 then
        n.packet.first := p;
      endif;
      n.packet.last := p;
      n.packet.pops := pops + 1;
      n.packet.reserved := n.packet.reserved - 1;
      n.reserved := n.reserved - 1;
      position.page := p;
      position.offset := 0;
    else
      position.page := s.tail[q].page;
      position.offset := s.tail[q].offset;
    endif;
    n.tail[q].held := true;
    n.tail[q].page := position.page;
    n.tail[q].offset := position.offset + 1;

    -- send the word down the write path
    n.write1.valid := true;
    n.write1.queue := q;
    n.write1.page := position.page;
    n.write1.offset := position.offset;
    n.write1.tag.queue := q;
    n.write1.tag.seq := n.packet.seq;
    n.write1.tag.index := s.admitted.index;
    n.write1.last := s.admitted.index = s.admitted.length - 1;
    if n.write1.last then
      n.write1.length := s.admitted.length;
    else
      undefine n.write1.length;
    endif;

    -- close the packet at its last word
    if n.write1.last then
      n.write_seq[q] := 1 - s.write_seq[q];
      n.reserved := n.reserved - n.packet.reserved;
      undefine n.packet;
      n.packet.open := false;
    endif;

  else
    clear_write(n.write1);
  endif;

  -- Issue the next read
  reads := s.reader;
  issue := false;
  if s.request.valid then
    -- The ready rule must leave the reader free and one credit reserved at
    -- the edge after acceptance, or the latency bound is lost.
    assert !s.reader.busy "first read of a request not issued at the next edge";
    assert s.credits > 0 "no credit for the first read of a request";
    q := s.request.queue;
    assert s.tail[q].held "request for a queue that holds no page";
    reads.busy := true;
    reads.queue := q;
    reads.length := s.request.length;
    reads.index := 0;
    reads.seq := s.read_seq[q];
    reads.page := s.head[q].page;
    reads.offset := s.head[q].offset;
    issue := true;
  elsif s.reader.busy & s.credits > 0 then
    issue := true;
  endif;

  if issue then
    q := reads.queue;

    -- follow the link and free the page behind
    if reads.offset = PAGE_WORDS then
      assert !isundefined(s.link[reads.page]) "link followed before it was written";
      assert !(s.tail[q].held & s.tail[q].page = reads.page) "reader left the tail page";
      p := s.link[reads.page];
      push_page(n, reads.page);
      reads.page := p;
      reads.offset := 0;
    endif;

    n.read1.valid := true;
    n.read1.page := reads.page;
    n.read1.offset := reads.offset;
    n.read1.tag.queue := q;
    n.read1.tag.seq := reads.seq;
    n.read1.tag.index := reads.index;
    n.credits := s.credits - 1;

    -- write back the head and send a notice at the last read
    last_read := reads.index = reads.length - 1;
    reads.offset := reads.offset + 1;
    if last_read then
      n.head[q].page := reads.page;
      n.head[q].offset := reads.offset;
      n.notice[q] := true;
      n.read_seq[q] := 1 - s.read_seq[q];
      undefine reads;
      reads.busy := false;
    else
      reads.index := reads.index + 1;
    endif;
  else
    clear_read(n.read1);
  endif;
  n.reader := reads;

  -- Accept a request
  clear_request(n.request);
  if request_queue != NUM_QUEUES & s.ready then
    q := request_queue;
    n.request.valid := true;
    n.request.queue := q;
    n.request.length := n.scheduler[q].length[0];
    for i: 0..MAX_PACKETS - 2 do
      if i + 1 < n.scheduler[q].count then
        n.scheduler[q].length[i] := n.scheduler[q].length[i + 1];
      endif;
    end;
    n.scheduler[q].count := n.scheduler[q].count - 1;
    undefine n.scheduler[q].length[n.scheduler[q].count];
  endif;

  -- Return an egress credit
  if credit_return then
    n.credits := n.credits + 1;
  endif;

  -- Set ready for the next cycle
  -- This uses the request accepted at this edge, so a one-word packet
  -- leaves ready high while a longer one drops it for its own reads.
  n.ready := words_owed(n) <= 1 & n.credits >= words_owed(n) + 1;

  -- Admit the next line entry
  undefine n.admitted;
  n.admitted.valid := false;
  if line_action = 1 & !s.line.active then
    n.reserved := n.reserved + pages_needed(line_length);
    n.line.active := true;
    n.line.queue := line_queue;
    n.line.length := line_length;
    n.line.next := 0;
  endif;
  if line_action = 1 then
    n.admitted.valid := true;
    n.admitted.abort := false;
    n.admitted.queue := n.line.queue;
    n.admitted.index := n.line.next;
    n.admitted.length := n.line.length;
    if n.line.next = n.line.length - 1 then
      undefine n.line;
      n.line.active := false;
    else
      n.line.next := n.line.next + 1;
    endif;
  elsif line_action = 2 then
    n.admitted.valid := true;
    n.admitted.abort := true;
    n.admitted.queue := s.line.queue;
    undefine n.line;
    n.line.active := false;
  endif;

  s := n;
end;

ruleset line_action: 0..2; line_queue: queue_t; line_length: length_t;
        request_queue: 0..NUM_QUEUES; credit_return: boolean do

  rule "core clock edge"
    inputs_allowed(line_action, line_queue, line_length, request_queue, credit_return)
    & (!pop_needed(s) | free_count(s) = 0)
  ==>
  var
    any_page: page_t;
  begin
    for p: page_t do
      any_page := p;
    end;
    clock_edge(line_action, line_queue, line_length, request_queue, credit_return, any_page);
  end;

  ruleset pop_page: page_t do
    rule "core clock edge with a pop"
      inputs_allowed(line_action, line_queue, line_length, request_queue, credit_return)
      & pop_needed(s) & s.free[pop_page]
    ==>
    begin
      clock_edge(line_action, line_queue, line_length, request_queue, credit_return, pop_page);
    end;
  end;
end;

-- Properties

invariant "every page in exactly one place"
  forall p: page_t do places(s, p) = 1 end;

invariant "reservation covered by free pages"
  s.reserved <= free_count(s);

invariant "quiet queue holds no page"
  forall q: queue_t do quiet(s, q) -> !s.tail[q].held end;

cover "walker busy when another abort arrives"
  s.walker.count > 0 & s.admitted.valid & s.admitted.abort & s.packet.pops > 0;

cover "last read and rollback of one queue on one edge"
  s.reader.busy & s.reader.index = s.reader.length - 1 & s.credits > 0
  & s.admitted.valid & s.admitted.abort & s.admitted.queue = s.reader.queue;

cover "same-queue write across a page boundary"
  s.admitted.valid & !s.admitted.abort & s.write1.valid & s.write1.queue = s.admitted.queue
  & s.tail[s.admitted.queue].held & s.tail[s.admitted.queue].offset = PAGE_WORDS;

cover "one-word request accepted behind a one-word request"
  s.request.valid & s.request.length = 1 & s.read1.valid & s.read1.tag.index = 0 & !s.reader.busy;
