-- Page ownership message model

const
  NUM_QUEUES: 2;
  NUM_PAGES: 3;
  PAGE_WORDS: 2;
  MAX_WORDS: 2;
  MAX_PACKETS: 6;
  LINE_DEPTH: 1;
  WRITE_DEPTH: 2;
  EGRESS_DEPTH: 1;

  -- Two resets between drains also pass, in about five minutes.
  RESETS: 1;

type
  queue_t: scalarset(NUM_QUEUES);
  page_t: scalarset(NUM_PAGES);
  offset_t: 0..PAGE_WORDS;
  index_t: 0..MAX_WORDS - 1;
  length_t: 1..MAX_WORDS;
  count_t: 0..NUM_PAGES;
  depth_t: 0..WRITE_DEPTH;

  -- crossing handshake of one side after its own reset
  phase_t: enum { RUNNING, WAIT_ACK_HIGH, WAIT_ACK_LOW };

  tag_t: record
    queue: queue_t;
    index: index_t;
  end;

  tail_t: record
    held: boolean;
    page: page_t;
    offset: offset_t;
  end;

  position_t: record
    page: page_t;
    offset: offset_t;
  end;

  line_entry_t: record
    abort: boolean;
    queue: queue_t;
    index: index_t;
    length: length_t;
  end;

  write_t: record
    queue: queue_t;
    page: page_t;
    offset: offset_t;
    tag: tag_t;
    last: boolean;
    length: length_t;
  end;

  egress_entry_t: record
    tag: tag_t;
    last: boolean;
  end;

  packet_t: record
    open: boolean;
    queue: queue_t;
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

  line_packet_t: record
    active: boolean;
    queue: queue_t;
    length: length_t;
    next: index_t;
  end;

  reader_t: record
    busy: boolean;
    sending: boolean;
    queue: queue_t;
    length: length_t;
    index: index_t;
    page: page_t;
    offset: offset_t;
  end;

  lan_packet_t: record
    open: boolean;
    queue: queue_t;
    next: index_t;
  end;

  lengths_t: record
    count: 0..MAX_PACKETS;
    length: array[0..MAX_PACKETS - 1] of length_t;
  end;

  -- flush request and acknowledge flops that one side of a crossing owns
  flush_t: record
    request: boolean;
    acknowledge: boolean;
  end;

var
  -- free stack, link table and packet buffer
  free: array[page_t] of boolean;
  link: array[page_t] of page_t;
  memory: array[page_t] of array[0..PAGE_WORDS - 1] of tag_t;

  -- line domain
  line_phase: phase_t;
  line_packet: line_packet_t;

  -- line FIFO and its flushes (line reset, core reset)
  line_fifo: record
    count: depth_t;
    entry: array[0..LINE_DEPTH - 1] of line_entry_t;
  end;
  line_flush: flush_t;
  core_line_flush: flush_t;
  core_line_phase: phase_t;

  -- writer, queue table and free walker
  tail: array[queue_t] of tail_t;
  head: array[queue_t] of position_t;
  packet: packet_t;
  dropping: boolean;
  reserved: count_t;
  writes: record
    count: depth_t;
    entry: array[0..WRITE_DEPTH - 1] of write_t;
  end;
  walker: walker_t;
  notice: array[queue_t] of boolean;

  -- scheduler and reader
  scheduler: array[queue_t] of lengths_t;
  reader: reader_t;

  -- egress FIFO with the read pipeline, and its flushes (LAN reset, core reset)
  egress: record
    count: depth_t;
    entry: array[0..EGRESS_DEPTH - 1] of egress_entry_t;
  end;
  lan_flush: flush_t;
  core_lan_flush: flush_t;
  core_lan_phase: phase_t;

  -- LAN domain
  lan_phase: phase_t;
  lan_packet: lan_packet_t;

  -- traffic stopped to check that everything drains
  stopped: boolean;
  resets_left: 0..RESETS;

-- Helpers

function pages_needed(length: length_t): count_t;
begin
  return (length + PAGE_WORDS - 1) / PAGE_WORDS;
end;

function free_count(): count_t;
var
  count: count_t;
begin
  count := 0;
  for p: page_t do
    if free[p] then
      count := count + 1;
    endif;
  end;
  return count;
end;

procedure push_page(p: page_t);
begin
  assert !free[p] "page pushed while already free";
  free[p] := true;
  undefine link[p];
  undefine memory[p];
end;

procedure clear_line_fifo();
begin
  undefine line_fifo;
  line_fifo.count := 0;
end;

procedure clear_writes();
begin
  undefine writes;
  writes.count := 0;
end;

procedure clear_egress();
begin
  undefine egress;
  egress.count := 0;
end;

procedure clear_reader();
begin
  undefine reader;
  reader.busy := false;
end;

procedure close_packet();
begin
  undefine packet;
  packet.open := false;
end;

-- Roll the open packet back to the state saved at its first word
procedure roll_back();
var
  q: queue_t;
  kept: depth_t;
begin
  q := packet.queue;
  tail[q] := packet.saved;
  if !packet.saved.held then
    undefine head[q];
  endif;
  notice[q] := true;
  reserved := reserved - packet.reserved;

  -- hand the popped pages to the walker
  if packet.pops > 0 then
    if walker.count = 0 then
      walker.count := packet.pops;
      walker.head := packet.first;
      walker.last := packet.last;
    else
      link[walker.last] := packet.first;
      walker.count := walker.count + packet.pops;
      walker.last := packet.last;
    endif;
  endif;

  -- forget the words behind the restored tail
  if packet.saved.held then
    for o: 0..PAGE_WORDS - 1 do
      if o >= packet.saved.offset then
        undefine memory[packet.saved.page][o];
      endif;
    end;
  endif;

  -- drop the packet's words still on the write path
  -- They land beyond the restored tail or on pages the walker returns, and
  -- nothing may read them, so the model forgets them to save states.
  kept := writes.count;
  for i: 0..WRITE_DEPTH - 1 do
    if kept > 0 then
      if writes.entry[kept - 1].queue = q & !writes.entry[kept - 1].last then
        kept := kept - 1;
        undefine writes.entry[kept];
      endif;
    endif;
  end;
  writes.count := kept;
  close_packet();
end;

-- Reset the core domain
procedure reset_core();
begin
  for p: page_t do
    free[p] := true;
  end;
  undefine link;
  undefine memory;
  for q: queue_t do
    tail[q].held := false;
    undefine tail[q].page;
    undefine tail[q].offset;
    notice[q] := false;
    undefine scheduler[q];
    scheduler[q].count := 0;
  end;
  undefine head;
  close_packet();
  dropping := false;
  reserved := 0;
  clear_writes();
  undefine walker;
  walker.count := 0;
  clear_reader();

  -- hold both crossings until their partners have flushed
  core_line_flush.request := true;
  core_line_flush.acknowledge := false;
  core_line_phase := WAIT_ACK_HIGH;
  core_lan_flush.request := true;
  core_lan_flush.acknowledge := false;
  core_lan_phase := WAIT_ACK_HIGH;
end;

procedure reset_line();
begin
  undefine line_packet;
  line_packet.active := false;
  line_flush.request := true;
  line_flush.acknowledge := false;
  line_phase := WAIT_ACK_HIGH;
end;

procedure reset_lan();
begin
  undefine lan_packet;
  lan_packet.open := false;
  lan_flush.request := true;
  lan_flush.acknowledge := false;
  lan_phase := WAIT_ACK_HIGH;
end;

function drained(): boolean;
begin
  return free_count() = NUM_PAGES
       & reserved = 0
       & !line_packet.active
       & line_fifo.count = 0
       & !packet.open
       & !dropping
       & writes.count = 0
       & walker.count = 0
       & !reader.busy
       & egress.count = 0
       & !lan_packet.open
       & line_phase = RUNNING & core_line_phase = RUNNING
       & lan_phase = RUNNING & core_lan_phase = RUNNING
       & !line_flush.request & !line_flush.acknowledge
       & !core_line_flush.request & !core_line_flush.acknowledge
       & !lan_flush.request & !lan_flush.acknowledge
       & !core_lan_flush.request & !core_lan_flush.acknowledge
       & forall q: queue_t do !notice[q] & scheduler[q].count = 0 end;
end;

-- Startstate

startstate
begin
  undefine free;
  undefine line_fifo;
  reset_core();
  reset_line();
  reset_lan();
  clear_line_fifo();
  clear_egress();

  -- all four resets released together
  line_flush.request := false;
  core_line_flush.request := false;
  lan_flush.request := false;
  core_lan_flush.request := false;
  line_phase := RUNNING;
  core_line_phase := RUNNING;
  lan_phase := RUNNING;
  core_lan_phase := RUNNING;
  stopped := false;
  resets_left := RESETS;
end;

-- Traffic stop and restart
-- While traffic is stopped no packet starts and no domain is reset, so every
-- state from which the rest cannot drain ends without an enabled rule.

rule "stop traffic"
  !stopped
==>
begin
  stopped := true;
end;

rule "restart traffic"
  stopped & drained()
==>
begin
  stopped := false;
  resets_left := RESETS;
end;

-- Resets
-- A reset is asserted without a clock, so these rules fire in any state. A
-- stopped clock is a domain whose rules do not fire for a while. The number
-- of resets between two drains is bounded to keep the state count down.

rule "line reset"
  !stopped & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_line();
end;

rule "lan reset"
  !stopped & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_lan();
end;

rule "core reset"
  !stopped & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reset_core();
end;

-- Line domain

rule "line flush handshake"
  (line_phase = WAIT_ACK_HIGH & core_line_flush.acknowledge)
  | (line_phase = WAIT_ACK_LOW & !core_line_flush.acknowledge)
==>
begin
  if line_phase = WAIT_ACK_HIGH then
    line_flush.request := false;
    line_phase := WAIT_ACK_LOW;
  else
    line_phase := RUNNING;
  endif;
end;

rule "line flushes for a core reset"
  core_line_flush.request != line_flush.acknowledge
==>
begin
  if core_line_flush.request then
    -- drop the packet in progress and every entry not yet read
    undefine line_packet;
    line_packet.active := false;
    clear_line_fifo();
    line_flush.acknowledge := true;
  else
    line_flush.acknowledge := false;
  endif;
end;

ruleset q: queue_t; length: length_t do
  rule "line starts a packet"
    !stopped & line_phase = RUNNING & !core_line_flush.request & !line_flush.acknowledge
    & !line_packet.active & line_fifo.count < LINE_DEPTH
  ==>
  begin
    line_fifo.entry[line_fifo.count].abort := false;
    line_fifo.entry[line_fifo.count].queue := q;
    line_fifo.entry[line_fifo.count].index := 0;
    line_fifo.entry[line_fifo.count].length := length;
    line_fifo.count := line_fifo.count + 1;
    if length > 1 then
      line_packet.active := true;
      line_packet.queue := q;
      line_packet.length := length;
      line_packet.next := 1;
    endif;
  end;
end;

rule "line sends a word"
  line_phase = RUNNING & !core_line_flush.request & !line_flush.acknowledge
  & line_packet.active & line_fifo.count < LINE_DEPTH
==>
begin
  line_fifo.entry[line_fifo.count].abort := false;
  line_fifo.entry[line_fifo.count].queue := line_packet.queue;
  line_fifo.entry[line_fifo.count].index := line_packet.next;
  line_fifo.entry[line_fifo.count].length := line_packet.length;
  line_fifo.count := line_fifo.count + 1;
  if line_packet.next = line_packet.length - 1 then
    undefine line_packet;
    line_packet.active := false;
  else
    line_packet.next := line_packet.next + 1;
  endif;
end;

-- A full FIFO or a new header cuts the packet in progress
rule "line cuts a packet"
  line_phase = RUNNING & !core_line_flush.request & !line_flush.acknowledge
  & line_packet.active & line_fifo.count < LINE_DEPTH
==>
begin
  undefine line_fifo.entry[line_fifo.count];
  line_fifo.entry[line_fifo.count].abort := true;
  line_fifo.count := line_fifo.count + 1;
  undefine line_packet;
  line_packet.active := false;
end;

-- Core domain, line side

rule "core flush handshake with the line"
  (core_line_phase = WAIT_ACK_HIGH & line_flush.acknowledge)
  | (core_line_phase = WAIT_ACK_LOW & !line_flush.acknowledge)
==>
begin
  if core_line_phase = WAIT_ACK_HIGH then
    core_line_flush.request := false;
    core_line_phase := WAIT_ACK_LOW;
  else
    core_line_phase := RUNNING;
  endif;
end;

rule "core flushes for a line reset"
  line_flush.request != core_line_flush.acknowledge
==>
begin
  if line_flush.request then
    clear_line_fifo();

    -- end the packet that the reset cut with one abort
    if packet.open then
      roll_back();
    endif;
    dropping := false;
    core_line_flush.acknowledge := true;
  else
    core_line_flush.acknowledge := false;
  endif;
end;

-- Admission and tail update

function writer_can_take(): boolean;
begin
  return core_line_phase = RUNNING & !core_line_flush.acknowledge
       & line_fifo.count > 0 & writes.count < WRITE_DEPTH;
end;

function pop_needed(): boolean;
var
  entry: line_entry_t;
  q: queue_t;
begin
  entry := line_fifo.entry[0];
  if entry.abort | dropping then
    return false;
  endif;
  if entry.index = 0 then
    if reserved + pages_needed(entry.length) > free_count() then
      return false;
    endif;
    q := entry.queue;
  else
    q := packet.queue;
  endif;
  return !tail[q].held | tail[q].offset = PAGE_WORDS;
end;

procedure take_entry(pop_page: page_t);
var
  entry: line_entry_t;
  q: queue_t;
  position: position_t;
begin
  entry := line_fifo.entry[0];
  for i: 0..LINE_DEPTH - 1 do
    if i + 1 < line_fifo.count then
      line_fifo.entry[i] := line_fifo.entry[i + 1];
    endif;
  end;
  line_fifo.count := line_fifo.count - 1;
  undefine line_fifo.entry[line_fifo.count];

  if entry.abort then
    if dropping then
      dropping := false;
    else
      assert packet.open "abort without an open packet";
      roll_back();
    endif;

  elsif dropping then
    if entry.index = entry.length - 1 then
      dropping := false;
    endif;

  else
    q := entry.queue;

    -- admit the packet at its first word
    if entry.index = 0 then
      assert !packet.open "first word while a packet is open";
      if reserved + pages_needed(entry.length) > free_count() then
        dropping := entry.length > 1;
        return;
      endif;
      reserved := reserved + pages_needed(entry.length);
      packet.open := true;
      packet.queue := q;
      packet.reserved := pages_needed(entry.length);
      packet.pops := 0;
      packet.saved := tail[q];
    else
      assert packet.open & packet.queue = q "word without an open packet";
    endif;

    -- pop a page at a page boundary
    if !tail[q].held | tail[q].offset = PAGE_WORDS then
      assert free[pop_page] "pop from an empty stack";
      assert packet.reserved > 0 "pop beyond the reservation";
      free[pop_page] := false;
      undefine memory[pop_page];
      if !tail[q].held then
        head[q].page := pop_page;
        head[q].offset := 0;
      else
        link[tail[q].page] := pop_page;
      endif;
      if packet.pops = 0 then
        packet.first := pop_page;
      endif;
      packet.last := pop_page;
      packet.pops := packet.pops + 1;
      packet.reserved := packet.reserved - 1;
      reserved := reserved - 1;
      position.page := pop_page;
      position.offset := 0;
    else
      position.page := tail[q].page;
      position.offset := tail[q].offset;
    endif;
    tail[q].held := true;
    tail[q].page := position.page;
    tail[q].offset := position.offset + 1;

    -- send the word down the write path
    writes.entry[writes.count].queue := q;
    writes.entry[writes.count].page := position.page;
    writes.entry[writes.count].offset := position.offset;
    writes.entry[writes.count].tag.queue := q;
    writes.entry[writes.count].tag.index := entry.index;
    writes.entry[writes.count].last := entry.index = entry.length - 1;
    if entry.index = entry.length - 1 then
      writes.entry[writes.count].length := entry.length;
    else
      undefine writes.entry[writes.count].length;
    endif;
    writes.count := writes.count + 1;

    -- close the packet at its last word
    if entry.index = entry.length - 1 then
      reserved := reserved - packet.reserved;
      close_packet();
    endif;
  endif;
end;

rule "writer takes a line entry"
  writer_can_take() & (!pop_needed() | free_count() = 0)
==>
var
  any_page: page_t;
begin
  for p: page_t do
    any_page := p;
  end;
  take_entry(any_page);
end;

ruleset pop_page: page_t do
  rule "writer takes a line entry with a pop"
    writer_can_take() & pop_needed() & free[pop_page]
  ==>
  begin
    take_entry(pop_page);
  end;
end;

-- Write into the bank, and commit at the last word
rule "bank write"
  writes.count > 0
==>
var
  w: write_t;
  q: queue_t;
begin
  w := writes.entry[0];
  for i: 0..WRITE_DEPTH - 1 do
    if i + 1 < writes.count then
      writes.entry[i] := writes.entry[i + 1];
    endif;
  end;
  writes.count := writes.count - 1;
  undefine writes.entry[writes.count];

  if !free[w.page] then
    memory[w.page][w.offset] := w.tag;
  endif;
  if w.last then
    q := w.queue;
    assert scheduler[q].count < MAX_PACKETS "scheduler list overflow";
    scheduler[q].length[scheduler[q].count] := w.length;
    scheduler[q].count := scheduler[q].count + 1;
  endif;
end;

rule "walker returns a page"
  walker.count > 0
==>
var
  page: page_t;
begin
  page := walker.head;
  walker.count := walker.count - 1;
  if walker.count = 0 then
    undefine walker;
    walker.count := 0;
  else
    assert !isundefined(link[page]) "walker chain is broken";
    walker.head := link[page];
  endif;
  push_page(page);
end;

-- Release the last page of a drained queue
-- The queue table's head is stale while a packet of the queue is read, and
-- its page may already be reused by the same queue, so a queue with a read
-- in progress keeps its page.
ruleset q: queue_t do
  rule "writer serves a drain notice"
    notice[q]
  ==>
  begin
    notice[q] := false;
    if tail[q].held
       & !(reader.busy & reader.queue = q)
       & head[q].page = tail[q].page & head[q].offset = tail[q].offset
       & !(packet.open & packet.queue = q)
    then
      push_page(tail[q].page);
      undefine tail[q].page;
      undefine tail[q].offset;
      tail[q].held := false;
      undefine head[q];
    endif;
  end;
end;

-- Core domain, LAN side

rule "core flush handshake with the LAN"
  (core_lan_phase = WAIT_ACK_HIGH & lan_flush.acknowledge)
  | (core_lan_phase = WAIT_ACK_LOW & !lan_flush.acknowledge)
==>
begin
  if core_lan_phase = WAIT_ACK_HIGH then
    core_lan_flush.request := false;
    core_lan_phase := WAIT_ACK_LOW;
  else
    core_lan_phase := RUNNING;
  endif;
end;

rule "core flushes for a LAN reset"
  lan_flush.request != core_lan_flush.acknowledge
==>
begin
  if lan_flush.request then
    -- Clear the read pipeline with the FIFO, and walk the rest of the
    -- packet without sending it, so no tail of a cut packet reaches the LAN.
    clear_egress();
    if reader.busy then
      reader.sending := false;
    endif;
    core_lan_flush.acknowledge := true;
  else
    core_lan_flush.acknowledge := false;
  endif;
end;

ruleset q: queue_t do
  rule "scheduler request accepted"
    scheduler[q].count > 0 & !reader.busy
    & core_lan_phase = RUNNING & !core_lan_flush.acknowledge & !lan_flush.request
  ==>
  begin
    assert tail[q].held "request for a queue that holds no page";
    reader.busy := true;
    reader.sending := true;
    reader.queue := q;
    reader.length := scheduler[q].length[0];
    reader.index := 0;
    reader.page := head[q].page;
    reader.offset := head[q].offset;
    for i: 0..MAX_PACKETS - 2 do
      if i + 1 < scheduler[q].count then
        scheduler[q].length[i] := scheduler[q].length[i + 1];
      endif;
    end;
    scheduler[q].count := scheduler[q].count - 1;
    undefine scheduler[q].length[scheduler[q].count];
  end;
end;

rule "reader reads a word"
  reader.busy & (!reader.sending | egress.count < EGRESS_DEPTH)
==>
var
  q: queue_t;
  page: page_t;
  expected: tag_t;
begin
  q := reader.queue;

  -- follow the link and free the page behind
  if reader.offset = PAGE_WORDS then
    assert !isundefined(link[reader.page]) "link followed before it was written";
    assert !(tail[q].held & tail[q].page = reader.page) "reader left the tail page";
    page := link[reader.page];
    push_page(reader.page);
    reader.page := page;
    reader.offset := 0;
  endif;

  -- check and send the word
  if reader.sending then
    expected.queue := q;
    expected.index := reader.index;
    assert !isundefined(memory[reader.page][reader.offset].queue) "read of an unwritten word";
    assert memory[reader.page][reader.offset] = expected "word read differs from word written";
    egress.entry[egress.count].tag := expected;
    egress.entry[egress.count].last := reader.index = reader.length - 1;
    egress.count := egress.count + 1;
  endif;
  undefine memory[reader.page][reader.offset];
  reader.offset := reader.offset + 1;

  -- write back the head and send a notice at the last read
  if reader.index = reader.length - 1 then
    head[q].page := reader.page;
    head[q].offset := reader.offset;
    notice[q] := true;
    clear_reader();
  else
    reader.index := reader.index + 1;
  endif;
end;

-- LAN domain

rule "lan flush handshake"
  (lan_phase = WAIT_ACK_HIGH & core_lan_flush.acknowledge)
  | (lan_phase = WAIT_ACK_LOW & !core_lan_flush.acknowledge)
==>
begin
  if lan_phase = WAIT_ACK_HIGH then
    lan_flush.request := false;
    lan_phase := WAIT_ACK_LOW;
  else
    lan_phase := RUNNING;
  endif;
end;

rule "lan flushes for a core reset"
  core_lan_flush.request != lan_flush.acknowledge
==>
begin
  if core_lan_flush.request then
    -- end the packet in progress with one error transfer
    undefine lan_packet;
    lan_packet.open := false;
    clear_egress();
    lan_flush.acknowledge := true;
  else
    lan_flush.acknowledge := false;
  endif;
end;

rule "lan sends a word"
  lan_phase = RUNNING & !core_lan_flush.request & !lan_flush.acknowledge & egress.count > 0
==>
var
  entry: egress_entry_t;
begin
  entry := egress.entry[0];
  for i: 0..EGRESS_DEPTH - 1 do
    if i + 1 < egress.count then
      egress.entry[i] := egress.entry[i + 1];
    endif;
  end;
  egress.count := egress.count - 1;
  undefine egress.entry[egress.count];

  if lan_packet.open then
    assert entry.tag.queue = lan_packet.queue
           & entry.tag.index = lan_packet.next "word of another packet inside a packet";
  else
    assert entry.tag.index = 0 "packet starts after its first word";
    lan_packet.open := true;
    lan_packet.queue := entry.tag.queue;
  endif;
  if entry.last then
    undefine lan_packet;
    lan_packet.open := false;
  else
    lan_packet.next := entry.tag.index + 1;
  endif;
end;

-- Properties

-- Count the places that hold page p
function places(p: page_t): 0..NUM_PAGES + NUM_QUEUES + 1;
var
  count: 0..NUM_PAGES + NUM_QUEUES + 1;
  page: page_t;
  done: boolean;
begin
  count := 0;
  if free[p] then
    count := count + 1;
  endif;

  -- walker chain
  if walker.count > 0 then
    page := walker.head;
    for i: 1..NUM_PAGES do
      if i <= walker.count then
        if page = p then
          count := count + 1;
        endif;
        if i < walker.count then
          assert !isundefined(link[page]) "walker chain is broken";
          page := link[page];
        endif;
      endif;
    end;
  endif;

  -- queue chains from the head, or the reader's page, to the tail
  for q: queue_t do
    if tail[q].held then
      if reader.busy & reader.queue = q then
        page := reader.page;
      else
        assert !isundefined(head[q].page) "held queue without a head";
        page := head[q].page;
      endif;
      done := false;
      for i: 1..NUM_PAGES do
        if !done then
          if page = p then
            count := count + 1;
          endif;
          if page = tail[q].page then
            done := true;
          else
            assert !isundefined(link[page]) "queue chain is broken";
            page := link[page];
          endif;
        endif;
      end;
      assert done "queue chain does not reach its tail";
    endif;
  end;
  return count;
end;

-- A queue with nothing left to read, write or announce must not hold a page
function quiet(q: queue_t): boolean;
begin
  return !notice[q]
       & !(packet.open & packet.queue = q)
       & scheduler[q].count = 0
       & !(reader.busy & reader.queue = q)
       & forall i: 0..WRITE_DEPTH - 1 do
           i < writes.count -> writes.entry[i].queue != q
         end;
end;

invariant "every page in exactly one place"
  forall p: page_t do places(p) = 1 end;

invariant "reservation covered by free pages"
  reserved <= free_count();

invariant "quiet queue holds no page"
  forall q: queue_t do quiet(q) -> !tail[q].held end;

cover "line reset with a packet open in the writer"
  line_flush.request & !core_line_flush.acknowledge & packet.open;

cover "LAN reset with the reader sending"
  lan_flush.request & !core_lan_flush.acknowledge & reader.busy & reader.sending;

cover "core reset seen by the LAN in mid-packet"
  core_lan_flush.request & !lan_flush.acknowledge & lan_packet.open;

cover "drain notice refused during a read of the queue"
  exists q: queue_t do
    notice[q] & reader.busy & reader.queue = q & tail[q].held
    & head[q].page = tail[q].page & head[q].offset = tail[q].offset
  end;
