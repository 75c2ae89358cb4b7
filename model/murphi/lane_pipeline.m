-- SIZES
const
  WORDS: 2;             -- tile pixel indices, scaled from 128
  VALUES: 4;            -- write count of a word, modulo
  STALE: VALUES;        -- any value left from an earlier tile
  CLEAR_COLOUR: 0;      -- the clear colour, count 0

type
  Word: 0..WORDS-1;
  Buffer: 0..1;
  Count: 0..VALUES-1;
  Data: 0..VALUES;
  HeadKind: enum { NONE, JOB, TILE_END, TILE_START };
  Arrival: enum { NOTHING, JOB_WORD0, JOB_WORD1, END_OF_TILE, START_OF_TILE };
  BufferState: enum { FREE, BLENDING, RESOLVING };

  Head: record
    kind: HeadKind;
    word: Word;
  end;

  Stage: record
    valid: boolean;
    word: Word;
    buffer: Buffer;
    forward: boolean;   -- same word as the job read two edges earlier
    invalid: boolean;   -- valid bit was low at issue
    read: boolean;      -- bank read issued
    expect: Count;      -- ghost, writes issued to this word before this job
    data: Data;         -- read data register
    destination: Data;  -- stage-1 register
  end;

var
  head: Head;
  tileOpen: boolean;
  blendActive: boolean;
  blendBuffer: Buffer;
  state: array [Buffer] of BufferState;
  valid: array [Buffer] of array [Word] of boolean;
  bank: array [Buffer] of array [Word] of Data;
  bankOut: array [Buffer] of Data;         -- SRAM output, held until the next read
  issued: array [Buffer] of array [Word] of Count;
  landed: array [Buffer] of array [Word] of Count;
  readStage: Stage;                         -- read at the last edge
  dataStage: Stage;                         -- read two edges ago, data registered
  blendStage: Stage;                        -- read three edges ago, written at this edge
  forwardData: Data;
  resolveWord: 0..WORDS;

-- EDGE CONDITIONS
function CanIssue(): boolean;
begin
  return head.kind = JOB
         & blendActive
         & !readStage.valid
         & !blendStage.valid;
end;

function OtherBufferFree(): boolean;
begin
  return state[1 - blendBuffer] = FREE;
end;

function CanEndTile(): boolean;
begin
  return head.kind = TILE_END
         & blendActive
         & !readStage.valid
         & !dataStage.valid
         & OtherBufferFree();
end;

function CanStartTile(pick: Buffer): boolean;
begin
  return head.kind = TILE_START
         & !blendActive
         & state[pick] = FREE;
end;

function Resolving(): boolean;
begin
  return exists b: Buffer do state[b] = RESOLVING end;
end;

function BothFree(): boolean;
begin
  return state[0] = FREE & state[1] = FREE;
end;

function HeadTaken(pick: Buffer): boolean;
begin
  return head.kind = NONE
         | CanIssue()
         | CanEndTile()
         | CanStartTile(pick);
end;

function ArrivalAllowed(arrival: Arrival): boolean;
begin
  switch arrival
    case NOTHING: return true;
    case JOB_WORD0: return tileOpen;
    case JOB_WORD1: return tileOpen & WORDS > 1;
    case END_OF_TILE: return tileOpen;
    case START_OF_TILE: return !tileOpen;
  end;
  return false;
end;

procedure ClearStage(var stage: Stage);
begin
  undefine stage;
  stage.valid := false;
end;

-- RESET
startstate "reset"
begin
  head.kind := NONE;
  tileOpen := false;
  blendActive := false;
  for b: Buffer do
    state[b] := FREE;
  end;
  ClearStage(readStage);
  ClearStage(dataStage);
  ClearStage(blendStage);
end;

-- CLOCK EDGE
ruleset arrival: Arrival; pick: Buffer; resolveGo: boolean do
  rule "clock edge"
    (pick = 0 | (head.kind = TILE_START & BothFree()))
    & (!resolveGo | Resolving())
    & (arrival = NOTHING | (HeadTaken(pick) & ArrivalAllowed(arrival)))
  ==>
  var
    oldRead: Stage;
    oldData: Stage;
    oldBlend: Stage;
    destination: Data;
    readData: Data;
    issue: boolean;
    taken: boolean;
    endTile: boolean;
    startTile: boolean;
    writeBank: Buffer;
    writing: boolean;
    result: Count;
    r: Buffer;
    value: Data;
    b: Buffer;
    w: Word;
  begin
    oldRead := readStage;
    oldData := dataStage;
    oldBlend := blendStage;
    issue := CanIssue();
    taken := HeadTaken(pick) & head.kind != NONE;
    endTile := CanEndTile();
    startTile := CanStartTile(pick);

    -- DESTINATION, FORWARD FIRST
    if oldData.valid then
      if oldData.forward then
        destination := forwardData;
      elsif oldData.invalid then
        destination := CLEAR_COLOUR;
      else
        destination := oldData.data;
      end;
      if destination != oldData.expect then
        error "data: blend does not read the latest value of its word";
      end;
    end;
    if oldRead.valid & oldRead.read then
      readData := bankOut[oldRead.buffer];
    end;

    -- WRITE BACK OF THE JOB READ AT T-3
    writing := oldBlend.valid;
    if writing then
      writeBank := oldBlend.buffer;
      if state[writeBank] != BLENDING then
        error "ownership: write into a buffer that does not blend";
      end;
      if oldBlend.expect != landed[writeBank][oldBlend.word] then
        error "order: write lands out of issue order";
      end;
      result := (oldBlend.destination + 1) % VALUES;
      bank[writeBank][oldBlend.word] := result;
      landed[writeBank][oldBlend.word] := result;
      forwardData := result;
    end;

    -- STAGE 1 AND READ DATA REGISTER
    blendStage := oldData;
    if oldData.valid then
      blendStage.destination := destination;
      undefine blendStage.data;
    end;
    dataStage := oldRead;
    if oldRead.valid & oldRead.read then
      dataStage.data := readData;
    end;

    -- ISSUE
    -- No read one or three edges after a read, and forward from the read two edges before.
    if issue then
      b := blendBuffer;
      w := head.word;
      readStage.valid := true;
      readStage.word := w;
      readStage.buffer := b;
      readStage.forward := oldData.valid & oldData.word = w & oldData.buffer = b;
      readStage.invalid := !valid[b][w];
      readStage.read := valid[b][w];
      readStage.expect := issued[b][w];
      undefine readStage.data;
      undefine readStage.destination;
      if readStage.read then
        if writing & writeBank = b then
          error "ownership: bank read and written at one edge";
        end;
        bankOut[b] := bank[b][w];
      end;
      valid[b][w] := true;
      issued[b][w] := (issued[b][w] + 1) % VALUES;
    else
      ClearStage(readStage);
    end;

    -- RESOLVE
    if resolveGo then
      for o: Buffer do
        if state[o] = RESOLVING then
          r := o;
        end;
      end;
      if (issue & readStage.read & readStage.buffer = r) | (writing & writeBank = r) then
        error "ownership: blend and resolve on one bank";
      end;
      if (oldRead.valid & oldRead.buffer = r)
         | (oldData.valid & oldData.buffer = r)
         | (oldBlend.valid & oldBlend.buffer = r) then
        error "ownership: blend job in flight for a resolving buffer";
      end;
      if valid[r][resolveWord] then
        value := bank[r][resolveWord];
      else
        value := CLEAR_COLOUR;
      end;
      if value != landed[r][resolveWord] then
        error "data: resolve does not read the final value of its word";
      end;
      bankOut[r] := bank[r][resolveWord];
      resolveWord := resolveWord + 1;
      if resolveWord = WORDS then
        state[r] := FREE;
        undefine valid[r];
        undefine bank[r];
        undefine issued[r];
        undefine landed[r];
        undefine resolveWord;
      end;
    end;

    -- TILE END AND TILE START
    if endTile then
      state[blendBuffer] := RESOLVING;
      resolveWord := 0;
      blendActive := false;
      undefine blendBuffer;
    elsif startTile then
      state[pick] := BLENDING;
      blendActive := true;
      blendBuffer := pick;
      for x: Word do
        valid[pick][x] := false;
        bank[pick][x] := STALE;
        issued[pick][x] := 0;
        landed[pick][x] := 0;
      end;
    end;

    -- NEXT HEAD
    if taken | head.kind = NONE then
      undefine head;
      head.kind := NONE;
      switch arrival
        case JOB_WORD0:
          head.kind := JOB;
          head.word := 0;
        case JOB_WORD1:
          head.kind := JOB;
          head.word := WORDS - 1;
        case END_OF_TILE:
          head.kind := TILE_END;
          tileOpen := false;
        case START_OF_TILE:
          head.kind := TILE_START;
          tileOpen := true;
      else
      end;
    end;

    -- DEAD REGISTERS
    if !(dataStage.valid & dataStage.forward) then
      undefine forwardData;
    end;
    for o: Buffer do
      if !(readStage.valid & readStage.read & readStage.buffer = o) then
        undefine bankOut[o];
      end;
    end;
  end;
end;

-- PROPERTIES
invariant "blend and resolve hold different buffers"
  !blendActive | state[blendBuffer] = BLENDING;

liveness "the head is taken"
  head.kind = NONE;
