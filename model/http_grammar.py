# HTTP/1.x message grammar as an explicit DFA, before state numbering

START = 0
CHUNK_SIZE = 1
CHUNK_DATA_END = 2
TRAILER = 3
ERROR = 255

FIXED_STATES = {
    "START": START,
    "CHUNK_SIZE": CHUNK_SIZE,
    "CHUNK_DATA_END": CHUNK_DATA_END,
    "TRAILER": TRAILER,
    "ERROR": ERROR,
}

# action ops
OP_NOP = 0
OP_METHOD = 1
OP_TARGET = 2
OP_VERSION = 3
OP_STATUS = 4
OP_FIELD = 5
OP_HEADER_END = 6
OP_CONTENT_LENGTH = 7
OP_TRANSFER_CHUNKED = 8
OP_CHUNK_SIZE = 9
OP_CHUNK_EXTENSION = 10
OP_MESSAGE_END = 11
OP_TRANSFER_OTHER = 12

# token kinds
TOKEN_METHOD = 1
TOKEN_TARGET = 2
TOKEN_VERSION = 3
TOKEN_STATUS = 4
TOKEN_FIELD = 5
TOKEN_HEADERS_END = 6
TOKEN_CHUNK = 7
TOKEN_MESSAGE_END = 8
TOKEN_ERROR = 9
TOKEN_SMUGGLE = 10

# ID of a method that is not listed, like field ID 0
OTHER_METHOD = 0

METHOD_IDS = {
    "GET": 1,
    "HEAD": 2,
    "POST": 3,
    "PUT": 4,
    "DELETE": 5,
    "CONNECT": 6,
    "OPTIONS": 7,
    "TRACE": 8,
    "PATCH": 9,
}

FIELD_IDS = {
    "host": 1,
    "content-length": 2,
    "transfer-encoding": 3,
    "connection": 4,
    "content-type": 5,
    "user-agent": 6,
    "accept": 7,
    "cookie": 8,
    "upgrade": 9,
    "expect": 10,
}

# byte classes
SP = 0x20
HTAB = 0x09
CR = 0x0D
LF = 0x0A
COLON = ord(":")
COMMA = ord(",")
DIGITS = frozenset(b"0123456789")
HEX_DIGITS = frozenset(b"0123456789abcdefABCDEF")
VISIBLE = frozenset(range(0x21, 0x7F))
TCHAR = frozenset(b"!#$%&'*+-.^_`|~0123456789"
                  b"abcdefghijklmnopqrstuvwxyzABCDEFGHIJKLMNOPQRSTUVWXYZ")
CONTROLS = frozenset(list(range(0x00, 0x20)) + [0x7F])
WHITESPACE = frozenset((SP, HTAB))


def both_cases(character):
    return {ord(character.lower()), ord(character.upper())}


class State:
    def __init__(self, name, op=OP_NOP, arg=0):
        self.name = name
        self.op = op
        self.arg = arg
        self.edges = {}
        self.other = "ERROR"

    def on(self, byte_values, target):
        for value in byte_values:
            self.edges[value] = target

    def target(self, value):
        return self.edges.get(value, self.other)


class Grammar:
    """Named states in build order; targets are state names."""

    def __init__(self, method_ids=None, field_ids=None):
        self.method_ids = dict(METHOD_IDS if method_ids is None else method_ids)
        self.field_ids = dict(FIELD_IDS if field_ids is None else field_ids)
        self.states = {}
        self._build()

    def state(self, name, op=OP_NOP, arg=0):
        if name not in self.states:
            self.states[name] = State(name, op, arg)
        return self.states[name]

    def target(self, name, value):
        if name == "ERROR":
            return "ERROR"
        return self.states[name].target(value)

    def _build(self):
        self.state("START")
        self.state("CHUNK_SIZE", OP_CHUNK_SIZE)
        self.state("CHUNK_DATA_END")
        self.state("TRAILER")
        self._request_line()
        self._status_line()
        self._header_lines()
        self._chunked_body()
        self._trailer()

    def _request_line(self):
        # Methods are case-sensitive tokens, and the listed ones share a trie.
        # As in the field name trie, START and the trie states send unlisted
        # bytes to "method other" rather than ERROR to keep their rows small.
        # START rejects only white space and line ends, and the trie states
        # only line ends, since SP ends a method there. So one odd byte at the
        # start ("@GET") or after a listed prefix ("G@T") starts an unlisted
        # method.
        other = self.state("method other", OP_METHOD, OTHER_METHOD)
        other.on(TCHAR, other.name)
        other.on([SP], "target first")
        start = self.states["START"]
        start.other = other.name
        start.on([SP, HTAB, CR, LF], "ERROR")
        for method, method_id in self.method_ids.items():
            previous = "START"
            for length in range(1, len(method) + 1):
                name = "method " + method[:length]
                self._method_prefix(name)
                self.states[previous].on([ord(method[length - 1])], name)
                previous = name
            self.states[previous].arg = method_id

        self.state("target first").on(VISIBLE, "target")
        target = self.state("target", OP_TARGET)
        target.on(VISIBLE, "target")
        target.on([SP], "request protocol")

        previous = "request protocol"
        for length, character in enumerate("HTTP/1.", start=1):
            name = "request " + "HTTP/1."[:length]
            self.state(previous).on([ord(character)], name)
            self.state(name)
            previous = name
        for digit in (0, 1):
            version = self.state("request version %d" % digit, OP_VERSION, digit)
            self.states[previous].on([ord("0") + digit], version.name)
            version.on([CR], "line CR")

        self.state("line CR").on([LF], "header line")

    def _method_prefix(self, name):
        node = self.state(name, OP_METHOD, OTHER_METHOD)
        node.other = "method other"
        node.on([CR, LF], "ERROR")
        node.on([SP], "target first")
        return node

    def _status_line(self):
        # "HEAD" and "HTTP/" share the first state, and "HT" to "HTTP" can
        # still be unlisted methods
        previous = "method H"
        for length, character in enumerate("TTP/1.", start=2):
            name = "status " + "HTTP/1."[:length]
            if length <= len("HTTP"):
                self._method_prefix(name)
            else:
                self.state(name)
            self.states[previous].on([ord(character)], name)
            previous = name
        self.states[previous].on(b"01", "status version")
        self.state("status version").on([SP], "status code")

        code = self.state("status code")
        for first in range(1, 6):
            one = self.state("status %d" % first)
            two = self.state("status %dx" % first)
            three = self.state("status %dxx" % first, OP_STATUS, first)
            code.on([ord("0") + first], one.name)
            one.on(DIGITS, two.name)
            two.on(DIGITS, three.name)
            three.on([SP], "reason")

        self._field_value("reason", "line CR")

    def _field_value(self, name, line_end):
        value = self.state(name)
        value.other = name
        value.on(CONTROLS - {HTAB}, "ERROR")
        value.on([CR], line_end)
        return value

    def _header_lines(self):
        line = self.state("header line")
        line.on(TCHAR, "field name")
        line.on([CR], "header end")
        self.state("header end", OP_HEADER_END).on([LF], "START")

        generic = self.state("field name", OP_FIELD, 0)
        generic.on(TCHAR, "field name")
        generic.on([COLON], "field value")
        self._field_value("field value", "line CR")

        # Known names share one case-insensitive trie. A trie state sends
        # unlisted bytes to "field name" rather than ERROR to keep its row
        # small. Only whitespace and line ends are rejected there, so one
        # stray byte after a known prefix ("Host\x0b:") starts an unknown name.
        names = sorted(self.field_ids)
        prefixes = sorted({name[:length] for name in names
                           for length in range(1, len(name) + 1)})
        for prefix in prefixes:
            arg = self.field_ids.get(prefix, 0)
            node = self.state("field " + prefix, OP_FIELD, arg)
            node.other = "field name"
            node.on([SP, HTAB, CR, LF], "ERROR")
            if prefix == "content-length":
                node.on([COLON], "length first")
            elif prefix == "transfer-encoding":
                node.on([COLON], "coding first")
            else:
                node.on([COLON], "field value")
            parent = "header line" if len(prefix) == 1 else "field " + prefix[:-1]
            self.states[parent].on(both_cases(prefix[-1]), node.name)

        first = self.state("length first", OP_CONTENT_LENGTH)
        first.on(WHITESPACE, "length first")
        first.on(DIGITS, "length digits")
        digits = self.state("length digits", OP_CONTENT_LENGTH)
        digits.on(DIGITS, "length digits")
        digits.on(WHITESPACE, "length space")
        digits.on([CR], "line CR")
        space = self.state("length space", OP_CONTENT_LENGTH)
        space.on(WHITESPACE, "length space")
        space.on([CR], "line CR")

        # Transfer-Encoding holds a list of codings, and chunked framing needs
        # chunked as the last coding of the whole list, over all its field
        # lines ("gzip, chunked", or "gzip" in one line and "chunked" in a
        # later one). Any other coding is skipped up to the next comma. The
        # states after the word keep the op that sets the flag at their CR,
        # and the states of any other coding, and "coding next" after its
        # comma, keep the op that clears it, so the line's last non-empty
        # element decides and a line without one ("coding first") leaves the
        # flag as the earlier lines left it. Empty list elements are ignored.
        # The states inside the word and those of other codings reject only
        # CR and LF to keep their rows small, and the states around the word
        # reject every control byte, so a control byte next to the word never
        # hides it.
        word = "chunked"
        first = self._field_value("coding first", "line CR")
        following = self._field_value("coding next", "line CR")
        following.op = OP_TRANSFER_OTHER
        for node in (first, following):
            node.other = "coding other"
            node.on(WHITESPACE | {COMMA}, node.name)
            node.on(both_cases(word[0]), "coding " + word[0])
        inner = [self.state("coding other", OP_TRANSFER_OTHER)]
        previous = first
        for length in range(1, len(word)):
            node = self.state("coding " + word[:length], OP_TRANSFER_OTHER)
            if length > 1:
                previous.on(both_cases(word[length - 1]), node.name)
            inner.append(node)
            previous = node
        for node in inner:
            node.other = "coding other"
            node.on([CR], "line CR")
            node.on([LF], "ERROR")
            node.on([COMMA], following.name)
        for name in ("coding " + word, "coding space"):
            node = self._field_value(name, "line CR")
            node.op = OP_TRANSFER_CHUNKED
            node.other = "coding other"
            node.on(WHITESPACE | {COMMA}, "coding space")
        previous.on(both_cases(word[-1]), "coding " + word)

        # "coding space" follows the word and the comma after it, so it also
        # starts the next coding, and "chunked chunked" reads as chunked
        self.states["coding space"].on(both_cases(word[0]), "coding " + word[0])

    def _chunked_body(self):
        self.states["CHUNK_SIZE"].on(HEX_DIGITS, "chunk size")
        size = self.state("chunk size", OP_CHUNK_SIZE)
        size.on(HEX_DIGITS, "chunk size")
        size.on([ord(";")], "chunk extension")
        size.on(WHITESPACE, "chunk space")
        size.on([CR], "chunk line CR")
        space = self.state("chunk space")
        space.on(WHITESPACE, "chunk space")
        space.on([ord(";")], "chunk extension")
        extension = self._field_value("chunk extension", "chunk line CR")
        extension.op = OP_CHUNK_EXTENSION
        self.state("chunk line CR", OP_CHUNK_EXTENSION)

        # The length unit commits the chunk on LF in every state with these
        # ops and picks CHUNK_DATA_END or TRAILER itself, even from
        # CHUNK_SIZE. The tables list the same LF edge, so a bare LF ends a
        # size line and an empty size line reads as the last chunk.
        for name in ("CHUNK_SIZE", "chunk size", "chunk extension", "chunk line CR"):
            self.states[name].on([LF], "CHUNK_DATA_END")

        self.states["CHUNK_DATA_END"].on([CR], "chunk data CR")
        self.state("chunk data CR").on([LF], "CHUNK_SIZE")

    def _trailer(self):
        trailer = self.states["TRAILER"]
        trailer.on(TCHAR, "trailer name")
        trailer.on([CR], "message end")
        self.state("message end", OP_MESSAGE_END).on([LF], "START")

        # trailer names are not matched against the known fields
        name = self.state("trailer name", OP_FIELD, 0)
        name.on(TCHAR, "trailer name")
        name.on([COLON], "trailer value")
        self._field_value("trailer value", "trailer line CR")
        self.state("trailer line CR").on([LF], "TRAILER")

    def check(self):
        problems = []
        for state in self.states.values():
            for target in list(state.edges.values()) + [state.other]:
                if target != "ERROR" and target not in self.states:
                    problems.append("%s -> missing %s" % (state.name, target))
        return problems


def shifted_ids(table, shift):
    return {name: value + shift for name, value in table.items()}
