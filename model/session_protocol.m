-- one session of the decoder against a client that frames its own stream

const
  BEAT_BYTES: 32;
  SEQUENCE_MODULUS: 3;
  LENGTH_CHOICES: 8;

  -- rule variant, true as built
  REPORT_IN_COMPLETED_MESSAGE: true;

type
  byte_count: 0..BEAT_BYTES;
  carry_count: 0..63;
  beat_size: 1..BEAT_BYTES;
  length_value: 0..65535;
  length_choice: 0..LENGTH_CHOICES-1;
  sequence_number: 0..SEQUENCE_MODULUS-1;
  type_class: enum { TYPE_GOOD, TYPE_OUT_OF_RANGE, TYPE_DISABLED };
  frame_state: enum { BOUNDARY, LENGTH_HIGH, HEADER, BODY, HALTED };
  client_state: enum { CLIENT_BOUNDARY, CLIENT_MESSAGE, CLIENT_GARBAGE };
  output_kind: enum { OUTPUT_NONE, OUTPUT_MESSAGE, OUTPUT_REPORT };

  verdict_bits: record
    length_error: boolean;
    type_error: boolean;
    sequence_error: boolean;
    session_error: boolean;
    framing: boolean;
    framing_next: boolean;
  end;

  sticky_bits: record
    length_error: boolean;
    type_error: boolean;
    sequence_error: boolean;
    framing: boolean;
  end;

  message_descriptor: record
    length: length_value;
    class: type_class;
    sequence: sequence_number;
  end;

var
  -- decoder state of the session
  frame: frame_state;
  carry: carry_count;
  message: message_descriptor;
  enable: boolean;
  sticky: sticky_bits;
  expected: sequence_number;

  -- client stream
  client: client_state;
  client_message: message_descriptor;
  client_sent: carry_count;
  client_expected: sequence_number;

function length_of(choice: length_choice): length_value;
begin
  switch choice
    case 0: return 0;
    case 1: return 6;
    case 2: return 31;
    case 3: return 32;
    case 4: return 40;
    case 5: return 64;
    case 6: return 65;
  else
    return 65535;
  end;
end;

function valid_length(length: length_value): boolean;
begin
  return length >= 32 & length <= 64;
end;

procedure clear_message();
begin
  undefine carry;
  undefine message;
end;

procedure halt();
begin
  frame := HALTED;
  clear_message();
  sticky.framing := true;
end;

procedure client_restart();
begin
  client := CLIENT_BOUNDARY;
  undefine client_message;
  undefine client_sent;
end;

-- idle fields stay undefined
startstate "reset sweep"
begin
  frame := BOUNDARY;
  clear_message();
  enable := false;
  sticky.length_error := false;
  sticky.type_error := false;
  sticky.sequence_error := false;
  sticky.framing := false;
  expected := 0;
  client_restart();
  client_expected := 0;
end;

function starts_message(size: beat_size): boolean;
begin
  switch client
    case CLIENT_BOUNDARY:
      return true;
    case CLIENT_MESSAGE:
      return valid_length(client_message.length) & client_message.length - client_sent < size;
  else
    return false;
  end;
end;

-- one input beat, with the next message of the client if it starts in the beat
ruleset size: beat_size; choice: length_choice; class: type_class; sequence_offset: 0..1 do
  rule "beat"
    starts_message(size) | (choice = 0 & class = TYPE_GOOD & sequence_offset = 0)
  ==>
  var
    output: output_kind;
    verdict: verdict_bits;
    output_bytes: 0..64;
    messages_ended: 0..2;
    bad_header_bytes: 0..64;
    client_next: message_descriptor;
  begin
    undefine client_next;
    output := OUTPUT_NONE;
    messages_ended := 0;
    undefine verdict;
    undefine output_bytes;
    if starts_message(size) then
      client_next.length := length_of(choice);
      client_next.class := class;
      client_next.sequence := (client_expected + sequence_offset) % SEQUENCE_MODULUS;
    end;

    for byte := 0 to size - 1 do

      -- client side of the byte
      if client = CLIENT_BOUNDARY then
        assert !isundefined(client_next.length) "client starts a second message in one beat";
        client := CLIENT_MESSAGE;
        client_message := client_next;
        client_sent := 0;
        undefine client_next;
      end;

      -- decoder side of the byte
      switch frame
        case BOUNDARY:
          assert client = CLIENT_MESSAGE & client_sent = 0 "decoder starts a message inside one of the client";
          frame := LENGTH_HIGH;
          carry := 1;

        case LENGTH_HIGH:
          assert client = CLIENT_MESSAGE & client_sent = carry "decoder reads a length from the wrong bytes";
          message.length := client_message.length;
          carry := carry + 1;
          if valid_length(message.length) then
            frame := HEADER;
          else
            bad_header_bytes := 2 + (size - 1 - byte);
            if bad_header_bytes > 7 then
              bad_header_bytes := 7;
            end;
            if output = OUTPUT_MESSAGE & REPORT_IN_COMPLETED_MESSAGE then
              verdict.framing_next := true;
            else
              assert output = OUTPUT_NONE "second output in one beat";
              output := OUTPUT_REPORT;
              verdict.length_error := false;
              verdict.type_error := false;
              verdict.sequence_error := false;
              verdict.session_error := false;
              verdict.framing := true;
              verdict.framing_next := false;
              output_bytes := bad_header_bytes;
            end;
            halt();
          end;

        case HEADER:
          assert client = CLIENT_MESSAGE & client_sent = carry "header bytes out of step";
          carry := carry + 1;
          if carry = 3 then
            message.class := client_message.class;
          end;
          if carry = 7 then
            message.sequence := client_message.sequence;
            frame := BODY;
          end;

        case BODY:
          assert client = CLIENT_MESSAGE & client_sent = carry "body bytes out of step";
          if carry + 1 = message.length then
            assert output = OUTPUT_NONE "second output in one beat";
            output := OUTPUT_MESSAGE;
            messages_ended := messages_ended + 1;
            output_bytes := message.length;
            verdict.length_error := message.class = TYPE_OUT_OF_RANGE;
            verdict.type_error := message.class = TYPE_DISABLED;
            verdict.sequence_error := message.sequence != expected;
            verdict.session_error := !enable;
            verdict.framing := false;
            verdict.framing_next := false;
            expected := (message.sequence + 1) % SEQUENCE_MODULUS;
            frame := BOUNDARY;
            clear_message();
          else
            carry := carry + 1;
          end;

        case HALTED:
          assert client = CLIENT_GARBAGE "session halted while the client stream is framed";

      else
        error "byte in an unexpected frame state";
      end;

      -- client finishes its message or loses framing
      if client = CLIENT_MESSAGE then
        if client_sent = 1 & !valid_length(client_message.length) then
          client := CLIENT_GARBAGE;
          undefine client_message;
          undefine client_sent;
        elsif valid_length(client_message.length) & client_sent + 1 = client_message.length then
          client_expected := (client_message.sequence + 1) % SEQUENCE_MODULUS;
          client_restart();
        else
          client_sent := client_sent + 1;
        end;
      end;
    end;

    -- output and sticky errors
    assert messages_ended <= 1 "two messages end in one beat";
    if output = OUTPUT_MESSAGE then
      assert output_bytes >= 32 & output_bytes <= 64 "message beat of invalid length";
      assert verdict.length_error -> !verdict.type_error "length and type verdicts together";
      sticky.length_error := sticky.length_error | verdict.length_error;
      sticky.type_error := sticky.type_error | verdict.type_error;
      sticky.sequence_error := sticky.sequence_error | verdict.sequence_error;
      sticky.framing := sticky.framing | verdict.framing_next;
    elsif output = OUTPUT_REPORT then
      assert output_bytes >= 2 & output_bytes <= 7 "framing report of invalid size";
      assert frame = HALTED "framing report without halt";
    end;
  end;
end;

-- session control write
ruleset new_enable: boolean; clear_sticky: boolean; restart: boolean do
  rule "control write"
    true
  ==>
  begin
    enable := new_enable;
    if clear_sticky then
      sticky.length_error := false;
      sticky.type_error := false;
      sticky.sequence_error := false;
      sticky.framing := false;
    end;
    if restart then
      switch frame
        case BOUNDARY, LENGTH_HIGH, HEADER, BODY, HALTED:
          frame := BOUNDARY;
          clear_message();
      else
        error "restart in an unexpected frame state";
      end;
      client_restart();
    end;
  end;
end;

-- session sequence write
ruleset value: sequence_number do
  rule "sequence write"
    true
  ==>
  begin
    expected := value;
    client_expected := value;
  end;
end;

-- control read
rule "control read"
  true
==>
var
  halted_bit: boolean;
  carry_field: 0..63;
begin
  halted_bit := frame = HALTED;
  switch frame
    case BOUNDARY, HALTED:
      carry_field := 0;
    case LENGTH_HIGH, HEADER, BODY:
      carry_field := carry;
  else
    error "read in an unexpected frame state";
  end;
  assert halted_bit -> carry_field = 0 "halted session reports a carry";
end;

invariant "client and decoder framing agree"
  (client = CLIENT_GARBAGE) = (frame = HALTED);

invariant "carry only inside a message"
  (frame = BOUNDARY | frame = HALTED) -> isundefined(carry);

invariant "carry shorter than the message"
  (frame = HEADER | frame = BODY) -> carry < message.length;

invariant "length known after two bytes"
  (frame = HEADER | frame = BODY) -> valid_length(message.length);

invariant "decoder and client boundaries agree"
  (client = CLIENT_BOUNDARY) = (frame = BOUNDARY);

invariant "decoder and client positions agree"
  client = CLIENT_MESSAGE -> client_sent = carry;

invariant "expected sequence tracks the client"
  expected = client_expected;
