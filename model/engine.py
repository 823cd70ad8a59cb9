# Per-flow reference model of the lane, length unit and token word

import collections

from model import http_grammar as grammar
from model.compile_tables import TABLE_ENTRIES, split_state_word

ERROR = grammar.ERROR
COUNT_LIMIT = 0xFFFFFFFF
OFFSET_MASK = 0x7FF
TOKEN_OFFSET_MASK = 0x7FF

# revisions: the frozen base, and the ECO with the stricter framing rule
BASE = "base"
ECO = "eco"
REVISIONS = (BASE, ECO)

HEX_VALUES = {ord(character): int(character, 16) for character in "0123456789abcdefABCDEF"}

Beat = collections.namedtuple("Beat", "flow data tuser tlast")


def token_word(flow, kind, arg, offset):
    return (flow << 23) | (kind << 19) | (arg << 11) | (offset & TOKEN_OFFSET_MASK)


def split_token(word):
    return word >> 23, (word >> 19) & 0xF, (word >> 11) & 0xFF, word & TOKEN_OFFSET_MASK


class Context:
    def __init__(self):
        self.state = grammar.START
        self.cl_seen = 0
        self.chunked = 0
        self.cl_conflict = 0
        self.body = 0
        self.smuggle = 0
        self.offset = 0
        self.length = 0
        self.accumulator = 0

    def pack(self):
        return (self.state
                | self.cl_seen << 8
                | self.chunked << 9
                | self.cl_conflict << 10
                | self.body << 11
                | self.smuggle << 12
                | self.offset << 16
                | self.length << 48
                | self.accumulator << 80)


class Flow:
    def __init__(self, image, flow, revision=BASE):
        assert revision in REVISIONS, revision
        self.image = image
        self.flow = flow
        self.revision = revision
        self.context = Context()
        self.parsed = 0
        self.skipped = 0

    def feed(self, data, restart=False):
        # an empty beat is dropped at the input, tuser included
        tokens = []
        if not data:
            return tokens
        if restart:
            self.context = Context()
        for value in data:
            token = self.step(value)
            if token is not None:
                tokens.append(token)
        return tokens

    def step(self, value):
        context = self.context
        offset = context.offset
        context.offset = (offset + 1) & OFFSET_MASK

        # counted body
        if context.body and context.length:
            self.skipped += 1
            context.length -= 1
            if context.length == 0:
                context.body = 0
            return None

        # table lookup
        self.parsed += 1
        old = context.state
        base, default, op, arg = split_state_word(self.image.state_words[old])
        if old == ERROR:
            following = ERROR
        else:
            entry = self.image.entry((base + value) % TABLE_ENTRIES)
            following = entry & 0xFF if entry >> 8 == old else default

        # A framing or chunk commit picks the next state even where the
        # tables say ERROR. Only overflow forces ERROR over a commit, and a
        # flow flagged by the stricter framing rule goes to ERROR on its next
        # byte, whatever the tables and the length unit say.
        token = None
        if old != ERROR and context.smuggle:
            following = ERROR
        elif old != ERROR:
            token, following = self.length_unit(op, arg, value, following)

        context.state = following
        if following == ERROR and old != ERROR:
            token = (grammar.TOKEN_ERROR, old)
        if token is None:
            return None
        return token_word(self.flow, token[0], token[1], offset)

    def length_unit(self, op, arg, value, following):
        context = self.context
        token = None

        if op == grammar.OP_METHOD and value == grammar.SP:
            token = (grammar.TOKEN_METHOD, arg)
        elif op == grammar.OP_TARGET and value == grammar.SP:
            token = (grammar.TOKEN_TARGET, 0)
        elif op == grammar.OP_VERSION and value == grammar.CR:
            token = (grammar.TOKEN_VERSION, arg)
        elif op == grammar.OP_STATUS and value == grammar.SP:
            token = (grammar.TOKEN_STATUS, arg)
        elif op == grammar.OP_FIELD and value == grammar.COLON:
            token = (grammar.TOKEN_FIELD, arg)
        elif op == grammar.OP_MESSAGE_END and value == grammar.LF:
            token = (grammar.TOKEN_MESSAGE_END, 0)
        elif op == grammar.OP_TRANSFER_CHUNKED and value == grammar.CR:
            context.chunked = 1
        elif op == grammar.OP_TRANSFER_OTHER and value == grammar.CR:
            context.chunked = 0

        elif op == grammar.OP_HEADER_END and value == grammar.LF:
            cause = 0
            if self.revision == ECO:
                cause = (context.chunked & context.cl_seen) | context.cl_conflict << 1
            if context.chunked or cause:
                framing = 2
                following = grammar.CHUNK_SIZE
            elif context.cl_seen and context.length != 0:
                framing = 1
                context.body = 1
                following = grammar.START
            else:
                framing = 0
                following = grammar.START
            token = (grammar.TOKEN_HEADERS_END, framing)
            if cause:
                token = (grammar.TOKEN_SMUGGLE, cause)
                context.smuggle = 1
            context.cl_seen = 0
            context.chunked = 0
            context.cl_conflict = 0
            context.accumulator = 0
            if not context.body:
                context.length = 0

        elif op == grammar.OP_CONTENT_LENGTH and value in grammar.DIGITS:
            total = context.accumulator * 10 + (value - ord("0"))
            if total > COUNT_LIMIT:
                return None, ERROR
            context.accumulator = total
        elif op == grammar.OP_CONTENT_LENGTH and value == grammar.CR:
            if context.cl_seen and context.accumulator != context.length:
                context.cl_conflict = 1
            context.length = context.accumulator
            context.cl_seen = 1
            context.accumulator = 0

        elif op == grammar.OP_CHUNK_SIZE and value in HEX_VALUES:
            total = context.accumulator * 16 + HEX_VALUES[value]
            if total > COUNT_LIMIT:
                return None, ERROR
            context.accumulator = total
        elif op in (grammar.OP_CHUNK_SIZE, grammar.OP_CHUNK_EXTENSION) and value == grammar.LF:
            if context.accumulator:
                context.body = 1
                context.length = context.accumulator
                following = grammar.CHUNK_DATA_END
                token = (grammar.TOKEN_CHUNK, 0)
            else:
                following = grammar.TRAILER
                token = (grammar.TOKEN_CHUNK, 1)
            context.accumulator = 0

        return token, following


class Engine:
    def __init__(self, image, revision=BASE):
        self.image = image
        self.revision = revision
        self.flows = {}

    def flow(self, flow):
        if flow not in self.flows:
            self.flows[flow] = Flow(self.image, flow, self.revision)
        return self.flows[flow]

    def beat(self, beat):
        return self.flow(beat.flow).feed(beat.data, restart=bool(beat.tuser))

    def run(self, beats):
        tokens = []
        for beat in beats:
            tokens.extend(self.beat(beat))
        return tokens


def tokens_for(image, beats, revision=BASE):
    return Engine(image, revision).run(beats)
