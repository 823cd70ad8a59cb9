#!/usr/bin/env python3
# Writes the table images and the bench vector sets under tests/cases

import argparse
import os
import random
import sys

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)

from model import compile_tables  # noqa: E402
from model import engine  # noqa: E402
from model import http_grammar as grammar  # noqa: E402

HEADER_LINE = compile_tables.HEADER_LINE
BEAT_BYTES = 32
FLOWS = 512

Beat = engine.Beat


# messages

def request(method, target, headers=(), body=b"", version=b"1.1"):
    lines = [b"%s %s HTTP/%s\r\n" % (method, target, version)]
    lines += [b"%s: %s\r\n" % (name, value) for name, value in headers]
    return b"".join(lines) + b"\r\n" + body


def response(code, reason, headers=(), body=b"", version=b"1.1"):
    lines = [b"HTTP/%s %d %s\r\n" % (version, code, reason)]
    lines += [b"%s: %s\r\n" % (name, value) for name, value in headers]
    return b"".join(lines) + b"\r\n" + body


def chunked(chunks, trailers=()):
    parts = []
    for chunk in chunks:
        parts.append(b"%x\r\n%s\r\n" % (len(chunk), chunk))
    parts.append(b"0\r\n")
    parts += [b"%s: %s\r\n" % (name, value) for name, value in trailers]
    return b"".join(parts) + b"\r\n"


def random_text(rng, low, high, alphabet=b"abcdefghijklmnopqrstuvwxyz0123456789-._~/="):
    return bytes(rng.choice(alphabet) for _ in range(rng.randint(low, high)))


def random_case(rng, name):
    return bytes(character ^ 0x20 if chr(character).isalpha() and rng.random() < 0.3 else character
                 for character in name)


COMMON_FIELDS = (b"Host", b"User-Agent", b"Accept", b"Cookie", b"Connection", b"Content-Type",
                 b"Upgrade", b"Expect", b"Accept-Language", b"Cache-Control", b"X-Request-Id",
                 b"Referer", b"If-None-Match", b"Contents", b"Hostname", b"Cookies")


def random_headers(rng, count):
    headers = [(b"Host", b"h" + random_text(rng, 3, 12) + b".example")]
    for _ in range(count):
        name = random_case(rng, rng.choice(COMMON_FIELDS))
        space = rng.choice((b"", b" ", b" ", b"\t"))
        headers.append((name, space + random_text(rng, 1, 40)))
    return headers


def random_request(rng, bodies=True, headers_max=6):
    method = rng.choice((b"GET", b"GET", b"HEAD", b"POST", b"PUT", b"DELETE", b"OPTIONS",
                         b"PATCH", b"TRACE", b"CONNECT"))
    target = b"/" + random_text(rng, 0, 30)
    headers = random_headers(rng, rng.randint(0, headers_max))
    version = rng.choice((b"1.1", b"1.1", b"1.0"))
    body = b""
    if bodies and method in (b"POST", b"PUT", b"PATCH"):
        if rng.random() < 0.5:
            body = random_text(rng, 1, 90)
            headers.append((random_case(rng, b"Content-Length"), b" %d" % len(body)))
        else:
            chunks = [random_text(rng, 1, 40) for _ in range(rng.randint(1, 3))]
            headers.append((random_case(rng, b"Transfer-Encoding"), b" chunked"))
            trailers = [(b"X-Checksum", random_text(rng, 4, 8))] if rng.random() < 0.3 else []
            body = chunked(chunks, trailers)
    return request(method, target, headers, body, version)


def random_response(rng):
    code = rng.choice((100, 200, 200, 201, 204, 301, 304, 404, 500, 503))
    reason = rng.choice((b"OK", b"Not Found", b"Moved Permanently", b"", b"Service\tUnavailable"))
    headers = [(b"Server", b"handloom-test")]
    body = b""
    choice = rng.random()
    if choice < 0.4:
        body = random_text(rng, 1, 120)
        headers.append((b"Content-Length", b"%d" % len(body)))
    elif choice < 0.7:
        headers.append((b"Transfer-Encoding", b"chunked"))
        body = chunked([random_text(rng, 1, 50) for _ in range(rng.randint(1, 3))])
    return response(code, reason, headers, body)


# beats

def split(rng, stream, low, high):
    pieces = []
    position = 0
    while position < len(stream):
        size = rng.randint(low, high)
        pieces.append(stream[position:position + size])
        position += size
    return pieces


def flow_beats(rng, flow, pieces, restart=True, segment=(1, 3)):
    beats = []
    left = 0
    for index, piece in enumerate(pieces):
        if left == 0:
            left = rng.randint(*segment)
        left -= 1
        last = left == 0 or index == len(pieces) - 1
        beats.append(Beat(flow, piece, int(restart and index == 0), int(last)))
    return beats


def interleave(rng, queues):
    queues = [list(queue) for queue in queues if queue]
    merged = []
    while queues:
        queue = rng.choice(queues)
        merged.append(queue.pop(0))
        if not queue:
            queues.remove(queue)
    return merged


def beat_line(beat):
    keep = (1 << len(beat.data)) - 1
    flags = (beat.tuser << 1) | beat.tlast
    data = int.from_bytes(beat.data, "little")
    return "%03x%01x%08x%064x" % (beat.flow, flags, keep, data)


# sets

def random_request_get(rng):
    headers = random_headers(rng, rng.randint(2, 7))
    return request(b"GET", b"/" + random_text(rng, 1, 40), headers)


def padded_get(rng, size):
    start = request(b"GET", b"/last", [(b"Host", b"pad.example")])
    filler = size - len(start) - len(b"X-Pad: \r\n")
    assert filler >= 1
    return request(b"GET", b"/last", [(b"Host", b"pad.example"), (b"X-Pad", b"p" * filler)])


def workload_set(rng):
    # Every request but the last ends its header with "Content-Length: 0", so a flow that changes
    # slot inside a header carries its digit accumulator through the swap, and no body is sent.
    rounds = 32
    flows = sorted(rng.sample(range(FLOWS), 64))
    streams = {}
    for flow in flows:
        total = rounds * BEAT_BYTES
        stream = b""
        while total - len(stream) > 400:
            headers = random_headers(rng, rng.randint(2, 7)) + [(b"Content-Length", b"0")]
            stream += request(b"GET", b"/" + random_text(rng, 1, 40), headers)
        stream += padded_get(rng, total - len(stream))
        assert len(stream) == total
        streams[flow] = [stream[index:index + BEAT_BYTES] for index in range(0, total, BEAT_BYTES)]

    beats = []
    for round_index in range(rounds):
        order = list(flows)
        rng.shuffle(order)
        for flow in order:
            last = round_index % 4 == 3 or round_index == rounds - 1
            beats.append(Beat(flow, streams[flow][round_index], int(round_index == 0), int(last)))
    return beats


def basic_set(rng):
    flows = sorted(rng.sample(range(FLOWS), 16))
    queues = []
    for index, flow in enumerate(flows):
        stream = b""
        for _ in range(rng.randint(2, 3)):
            if index % 2:
                stream += random_response(rng)
            else:
                stream += random_request(rng, headers_max=3)
        queues.append(flow_beats(rng, flow, split(rng, stream, 16, 32)))
    return interleave(rng, queues)


def backpressure_set(rng):
    flows = sorted(rng.sample(range(FLOWS), 40))
    queues = []
    for flow in flows:
        stream = b"".join(random_request(rng, headers_max=3) if rng.random() < 0.7 else random_response(rng)
                          for _ in range(rng.choice((1, 1, 2))))
        queues.append(flow_beats(rng, flow, split(rng, stream, 1, 32), segment=(1, 2)))
    beats = interleave(rng, queues)

    # a few empty beats, which the input drops
    for position in sorted(rng.sample(range(1, len(beats)), 3), reverse=True):
        beats.insert(position, Beat(beats[position].flow, b"", 0, 1))
    return beats


def flows512_set(rng):
    order = list(range(FLOWS))
    rng.shuffle(order)
    beats = [Beat(flow, b"GET /%d HTTP/1.1\r\n\r\n" % flow, 1, 1) for flow in order]

    # ID reuse: a restart in the middle of a body and after an error
    reused = rng.sample(range(FLOWS), 24)
    queues = []
    for index, flow in enumerate(reused):
        if index % 2:
            first = request(b"POST", b"/upload", [(b"Host", b"a"), (b"Content-Length", b"100")],
                            random_text(rng, 30, 30))
        else:
            first = b"GET /x HTTP/1.1\r\nHost a\r\n\r\nGET /y HTTP/1.1\r\n"
        second = request(b"GET", b"/again/%d" % flow, [(b"Host", b"b")])
        queue = flow_beats(rng, flow, split(rng, first, 16, 32), restart=False)
        queue += flow_beats(rng, flow, split(rng, second, 16, 32), restart=True)
        queues.append(queue)
    return beats + interleave(rng, queues)


def body_set(rng):
    streams = [
        # Content-Length bodies across beats, ending mid-beat
        request(b"POST", b"/a", [(b"Host", b"a"), (b"Content-Length", b"70")], b"b" * 70)
        + request(b"GET", b"/after", [(b"Host", b"a")]),
        response(200, b"OK", [(b"Content-Length", b"45")], b"GET / HTTP/1.1\r\nHost: x\r\n\r\n" + b"z" * 18)
        + response(204, b"No Content"),
        request(b"PUT", b"/big", [(b"Content-Length", b"2100")], bytes(range(256)) * 8 + b"q" * 52)
        + request(b"GET", b"/wrapped"),
        request(b"POST", b"/zeros", [(b"Content-Length", b"0000000000000010")], b"0123456789")
        + request(b"POST", b"/empty", [(b"Content-Length", b"0")]),
        # chunked bodies with extensions and trailers
        request(b"POST", b"/c", [(b"Transfer-Encoding", b"chunked")],
                b"1A;name=value\r\n" + b"c" * 26 + b"\r\n3f\r\n" + b"d" * 63 + b"\r\n0\r\n\r\n")
        + request(b"GET", b"/next"),
        response(200, b"OK", [(b"Transfer-Encoding", b"Chunked")],
                 chunked([b"e" * 33, b"f" * 7], [(b"Expires", b"0"), (b"X-Trace", b"abc")]))
        + response(304, b"Not Modified"),
        request(b"PATCH", b"/up", [(b"Transfer-Encoding", b"chunked")],
                b"00000004\r\nwxyz\r\nA\r\n0123456789\r\n0;last\r\n\r\n"),
    ]
    flows = rng.sample(range(FLOWS), 13)
    queues = []
    for flow, stream in zip(flows, streams):
        queues.append(flow_beats(rng, flow, split(rng, stream, 5, 32)))

    # maximum counts, then a restart; one more digit overflows
    limits = [
        (request(b"POST", b"/max", [(b"Content-Length", b"4294967295")], b"m" * 40), True),
        (request(b"POST", b"/max", [(b"Transfer-Encoding", b"chunked")], b"ffffffff\r\n" + b"n" * 40), True),
        (request(b"POST", b"/over", [(b"Content-Length", b"42949672950")]), False),
        (request(b"POST", b"/over", [(b"Content-Length", b"4294967296")]), False),
        (request(b"POST", b"/over", [(b"Transfer-Encoding", b"chunked")], b"fffffffff0\r\n"), False),
        (request(b"POST", b"/over", [(b"Transfer-Encoding", b"chunked")], b"100000000\r\n"), False),
    ]
    for flow, (stream, _) in zip(flows[len(streams):], limits):
        queue = flow_beats(rng, flow, split(rng, stream, 10, 32))
        queue += flow_beats(rng, flow, split(rng, request(b"GET", b"/restart", [(b"Host", b"r")]), 10, 32))
        queues.append(queue)
    return interleave(rng, queues)


MALFORMED = (
    b"FET@CH / HTTP/1.1\r\n\r\n",
    b"GE\r\nT / HTTP/1.1\r\n\r\n",
    b"GET  / HTTP/1.1\r\n\r\n",
    b"GET / HTTP/2.0\r\n\r\n",
    b"GET / HTTP/1.2\r\n\r\n",
    b"GET / HTTPS/1.1\r\n\r\n",
    b"GET /\r\n\r\n",
    b"GET / HTTP/1.1\r\nHost value\r\n\r\n",
    b"GET / HTTP/1.1\r\nX-No-Colon\r\n\r\n",
    b"GET / HTTP/1.1\r\nHost : a\r\n\r\n",
    b"GET /a\x01b HTTP/1.1\r\n\r\n",
    b"GET / HTTP/1.1\r\nHost: a\x00b\r\n\r\n",
    b"GET / HTTP/1.1\r\nHost: a\r\n folded\r\n\r\n",
    b"GET / HTTP/1.1\r\nHost: a\n\r\n",
    b"GET / HTTP/1.1\r\nContent-Length: 1x\r\n\r\n",
    b"GET / HTTP/1.1\r\nContent-Length: \r\n\r\n",
    b"GET / HTTP/1.1\r\nTransfer-Encoding: \x0bchunked\r\n\r\n",
    b"HTTP/1.1 600 Bad\r\n\r\n",
    b"HTTP/1.1 20 OK\r\n\r\n",
    b"HTTP/1.1 200OK\r\n\r\n",
    b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n\r\n",
    b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n\n",
    b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n5\n",
    b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n2\r\nabX\r\n",
    # the name trie takes one odd byte into an unknown name, and the method trie into an
    # unlisted method
    b"GET / HTTP/1.1\r\nContent-Length\x0b: 5\r\n\r\nGET /z HTTP/1.1\r\n\r\n\x7f",
    b"G@T / HTTP/1.1\r\n\r\n",
)


def malformed_set(rng):
    flows = rng.sample(range(FLOWS), len(MALFORMED))
    queues = []
    for flow, bad in zip(flows, MALFORMED):
        bad = bad + b"GET /ignored HTTP/1.1\r\n\r\n"
        good = request(b"GET", b"/good", [(b"Host", b"ok")])
        queue = flow_beats(rng, flow, split(rng, bad, 6, 32))
        queue += flow_beats(rng, flow, split(rng, good, 10, 32))
        queues.append(queue)
    return interleave(rng, queues)


# Valid forms next to the malformed ones, each followed by a message on the same connection
VALID_FORMS = (
    # codings ahead of chunked
    (request(b"POST", b"/", [(b"Transfer-Encoding", b"gzip, chunked")], b"5\r\nhello\r\n0\r\n\r\n"), True),
    (request(b"POST", b"/deflate", [(b"Transfer-Encoding", b"deflate ,gzip,\tChunked ")],
             chunked([b"abc", b"de"])), True),
    (request(b"POST", b"/empty", [(b"Transfer-Encoding", b"gzip;level=9, , chunked,")],
             chunked([b"xyz"])), True),
    (response(200, b"OK", [(b"Transfer-Encoding", b"br, chunked")], chunked([b"r" * 12])), False),
    # obs-text in a reason phrase
    (response(200, b"Tr\xe8s bien", [(b"Content-Length", b"0")]), False),
    (response(404, b"\x80\xff \tgone", [(b"Content-Length", b"2")], b"no"), False),
    # white space before a chunk extension and around its value
    (request(b"POST", b"/", [(b"Transfer-Encoding", b"chunked")], b"5 ;ext=1\r\nhello\r\n0\r\n\r\n"), True),
    (request(b"PUT", b"/ext", [(b"Transfer-Encoding", b"chunked")],
             b"3\t; a = 1 ;b\r\nabc\r\n0  ;last\r\n\r\n"), True),
    # unlisted methods, among them prefixes and extensions of listed ones
    (request(b"PROPFIND", b"/x", [(b"Host", b"a")]), True),
    (request(b"MKCOL", b"/x", [(b"Host", b"a")]), True),
    (request(b"REPORT", b"/x", [(b"Host", b"a")]), True),
    (request(b"LINK", b"/x", [(b"Host", b"a")]), True),
    (request(b"GeT", b"/", [(b"Host", b"a")]), True),
    (request(b"FETCH", b"/", [(b"Host", b"a")]), True),
    (request(b"GE", b"/", [(b"Host", b"a")]) + request(b"HTTP", b"/", [(b"Host", b"a")]), True),
    (request(b"POSTS", b"/", [(b"Host", b"a")]) + request(b"M-SEARCH", b"*", [(b"Host", b"a")]), True),
)


def valid_forms_set(rng):
    flows = rng.sample(range(FLOWS), len(VALID_FORMS))
    queues = []
    for flow, (stream, is_request) in zip(flows, VALID_FORMS):
        if is_request:
            stream += request(b"GET", b"/next", [(b"Host", b"n")])
        else:
            stream += response(204, b"No Content")
        queues.append(flow_beats(rng, flow, split(rng, stream, 8, 32)))
    return interleave(rng, queues)


def framing_set(rng):
    streams = [
        request(b"POST", b"/te-cl", [(b"Transfer-Encoding", b"chunked"), (b"Content-Length", b"5")],
                chunked([b"hello"])) + request(b"GET", b"/1"),
        request(b"POST", b"/cl-te", [(b"Content-Length", b"9"), (b"transfer-encoding", b"  CHUNKED \t")],
                chunked([b"worlds"])) + request(b"GET", b"/2"),
        request(b"POST", b"/two", [(b"Content-Length", b"5"), (b"Content-Length", b"12")], b"a" * 12)
        + request(b"GET", b"/3"),
        request(b"POST", b"/two", [(b"Content-Length", b"12"), (b"Content-Length", b"5")], b"b" * 5)
        + request(b"GET", b"/4"),
        request(b"POST", b"/same", [(b"Content-Length", b"6"), (b"Content-Length", b"6")], b"c" * 6)
        + request(b"GET", b"/5"),
        request(b"POST", b"/zero", [(b"Content-Length", b"7"), (b"Content-Length", b"0")])
        + request(b"GET", b"/6"),
        request(b"POST", b"/gzip", [(b"Transfer-Encoding", b"gzip")]) + request(b"GET", b"/7"),
        request(b"POST", b"/list", [(b"Transfer-Encoding", b"gzip"), (b"Transfer-Encoding", b"chunked")],
                chunked([b"xy"])) + request(b"GET", b"/8"),
        request(b"POST", b"/near", [(b"Transfer-Encoding", b"chunkedx"), (b"Content-Length", b"3")], b"abc")
        + request(b"GET", b"/9"),
        request(b"POST", b"/comma", [(b"Transfer-Encoding", b"chunked, gzip")]) + request(b"GET", b"/10"),
        response(200, b"OK", [(b"Content-Length", b"4"), (b"Transfer-Encoding", b"chunked")],
                 chunked([b"resp"])) + response(200, b"OK", [(b"Content-Length", b"2")], b"ok"),
        request(b"POST", b"/space", [(b"Content-Length", b"\t3 \t")], b"xyz") + request(b"GET", b"/11"),
        request(b"POST", b"/list-cl", [(b"Transfer-Encoding", b"gzip, chunked"), (b"Content-Length", b"3")],
                chunked([b"abc"])) + request(b"GET", b"/12"),
        # a coding list over two field lines is framed by its last coding
        request(b"POST", b"/", [(b"Transfer-Encoding", b"chunked"), (b"Transfer-Encoding", b"gzip"),
                                (b"Content-Length", b"3")], b"abc") + request(b"GET", b"/13"),
        response(200, b"OK", [(b"Transfer-Encoding", b"chunked"), (b"Transfer-Encoding", b"gzip")]),
        request(b"POST", b"/lines", [(b"Transfer-Encoding", b"gzip"), (b"Transfer-Encoding", b"chunked")],
                chunked([b"zz"])) + request(b"GET", b"/14"),
    ]
    flows = rng.sample(range(FLOWS), len(streams))
    queues = [flow_beats(rng, flow, split(rng, stream, 8, 32)) for flow, stream in zip(flows, streams)]
    return interleave(rng, queues)


def race_set(rng):
    flows = rng.sample(range(FLOWS), 48)
    pending = {}
    for flow in flows:
        stream = random_request(rng, bodies=False, headers_max=4)
        pending[flow] = flow_beats(rng, flow, split(rng, stream, 8, 32), segment=(1, 1))

    # Most returns come after more than 32 other beats, so the flow has left
    # its slot, and some come a few beats after that.
    beats = []
    ready = [(rng.randint(0, 47), flow) for flow in flows]
    time = 0
    while ready:
        ready.sort()
        due, flow = ready.pop(0)
        time = max(time, due) + 1
        beats.append(pending[flow].pop(0))
        if pending[flow]:
            gap = rng.choice((rng.randint(33, 40), rng.randint(33, 40), rng.randint(1, 4)))
            ready.append((time + gap, flow))
    return beats


def alternate_set(rng):
    # run on the second image; the last flow ends in ERROR to show its numbering
    beats = basic_set(rng)
    flow = next(flow for flow in range(FLOWS) if flow not in {beat.flow for beat in beats})
    bad = request(b"PATCH", b"/alt", [(b"Cookie", b"c=1"), (b"Expect", b"100-continue")]) + b"PUT /x HTTP/1.1\r\nAccept\r\n"
    return beats + flow_beats(rng, flow, split(rng, bad, 16, 32))


# sets for the context protocol rules

def header_stream(rng, size):
    # requests without bodies, so a flow is inside a header for most of its bytes
    stream = b""
    while len(stream) < size:
        stream += random_request_get(rng)
    return stream


def even_flows(rng, count):
    return sorted(rng.sample(range(0, FLOWS, 2), count))


def shuffled_rounds(rng, queues):
    queues = [list(queue) for queue in queues if queue]
    beats = []
    while queues:
        rng.shuffle(queues)
        for queue in queues:
            beats.append(queue.pop(0))
        queues = [queue for queue in queues if queue]
    return beats


def returning(rng, queues, gap):
    # a flow's next beat is due a drawn number of beats after its last one
    pending = {index: list(queue) for index, queue in enumerate(queues) if queue}
    ready = [(rng.randint(0, len(pending)), index) for index in pending]
    beats = []
    time = 0
    while ready:
        ready.sort()
        due, index = ready.pop(0)
        time = max(time, due) + 1
        beats.append(pending[index].pop(0))
        if pending[index]:
            ready.append((time + gap(), index))
    return beats


def race_bind_set(rng):
    # three flows for every slot, so a bind follows nearly every swap decision
    flows = rng.sample(range(FLOWS), 72)
    queues = [flow_beats(rng, flow, split(rng, header_stream(rng, 60), 1, 6), segment=(1, 1))
              for flow in flows]
    return shuffled_rounds(rng, queues)


def race_place_set(rng):
    # Full beats of a few flows keep the pool full, so the one-byte beats of the others
    # wait at the input while their flows are swapped out.
    fillers = rng.sample(range(FLOWS), 40)
    racers, fillers = fillers[:30], fillers[30:]
    queues = [flow_beats(rng, flow, split(rng, header_stream(rng, 40), 1, 2), segment=(1, 1))
              for flow in racers]
    beats = returning(rng, queues, lambda: rng.choice((rng.randint(1, 6), rng.randint(20, 34))))
    filler_beats = [flow_beats(rng, flow, split(rng, header_stream(rng, 600), 32, 32),
                               segment=(1, 4))
                    for flow in fillers]
    merged = []
    stride = max(1, len(beats) // max(1, sum(len(queue) for queue in filler_beats)))
    for position, beat in enumerate(beats):
        merged.append(beat)
        if position % stride == 0:
            live = [queue for queue in filler_beats if queue]
            if live:
                merged.append(rng.choice(live).pop(0))
    for queue in filler_beats:
        merged.extend(queue)
    return merged


def race_forward_set(rng):
    # One bank only, so write-backs compete for its port, and each flow comes back just
    # after it can have left its slot, so that its prefetch may find its write-back queued.
    flows = even_flows(rng, 30)
    queues = [flow_beats(rng, flow, split(rng, header_stream(rng, 50), 1, 1), segment=(1, 1))
              for flow in flows]
    return returning(rng, queues, lambda: rng.choice((rng.randint(24, 34), rng.randint(24, 34),
                                                      rng.randint(2, 8))))


def cut_streams(rng, flows, size, largest):
    # Streams are cut to size, so every flow sends the same number of bytes. Each flow's
    # first beat carries tuser, which lets the bench replay the set.
    return [flow_beats(rng, flow, split(rng, header_stream(rng, size)[:size], 1, largest),
                       segment=(1, 1))
            for flow in flows]


def race_return_bank_set(rng):
    # Thirty flows of one bank for 24 slots, one byte a beat. Most flows come back just after
    # they could have left their slot, so many returns meet the swap that takes them out.
    queues = cut_streams(rng, even_flows(rng, 30), 260, 1)
    return returning(rng, queues, lambda: rng.randint(*rng.choice(((24, 34), (24, 34), (2, 8)))))


def race_return_mixed_set(rng):
    # the same race on both banks, with 36 flows that take turns at random
    return shuffled_rounds(rng, cut_streams(rng, rng.sample(range(FLOWS), 36), 200, 2))


def stop_binds_set(rng):
    # One whole request a flow, each a new flow with tuser, so a beat that a flush drops
    # leaves no partial context behind and every other beat parses the same either side.
    flows = rng.sample(range(FLOWS), 400)
    return [Beat(flow, b"GET /%d HTTP/1.1\r\n\r\n" % flow, 1, 1) for flow in flows]


def pool_fill_set(rng):
    # One flow for every slot, five beats each, and a FIELD token every nine bytes. With
    # egress held, every lane runs out of credits inside its first beats, so the engine
    # stops taking beats once its buffers are full.
    flows = rng.sample(range(FLOWS), 24)
    queues = []
    for flow in flows:
        stream = request(b"GET", b"/%d" % flow, [(b"Host", b"a")] * 14)
        pieces = [stream[index:index + BEAT_BYTES] for index in range(0, len(stream), BEAT_BYTES)]
        queues.append(flow_beats(rng, flow, pieces, segment=(1, 1)))
    return shuffled_rounds(rng, queues)


def writeback_burst_set(rng):
    # Waves of 24 even flows and 24 odd flows take turns, one equal beat each, so a wave
    # swaps out the other bank's flows in every slot of a rotation. Write-backs then go
    # to one bank while the prefetches that make the swaps read the other.
    even = even_flows(rng, 24)
    odd = sorted(rng.sample(range(1, FLOWS, 2), 24))
    queues = {}
    for flow in even + odd:
        stream = header_stream(rng, 160)
        stream = stream[:len(stream) - len(stream) % 4]
        queues[flow] = flow_beats(rng, flow, split(rng, stream, 4, 4), segment=(1, 1))
    beats = []
    while any(queues.values()):
        for wave in (even, odd):
            order = [flow for flow in wave if queues[flow]]
            rng.shuffle(order)
            beats += [queues[flow].pop(0) for flow in order]
    return beats


def flush_before_set(rng):
    # run on the second image and cut by a stop; long headers on one bank
    flows = even_flows(rng, 40)
    queues = [flow_beats(rng, flow, split(rng, header_stream(rng, 200), 1, 4), segment=(1, 1))
              for flow in flows]
    return shuffled_rounds(rng, queues)


def flush_after_set(rng):
    # The flows of flush_before again, with no tuser: after the flush each one must start
    # from the initial context.
    flows = sorted({beat.flow for beat in flush_before_set(random.Random(SETS["flush_before"][1]))})
    queues = [flow_beats(rng, flow, split(rng, request(b"GET", b"/after/%d" % flow,
                                                       [(b"Host", b"f")]), 4, 16),
                         restart=False, segment=(1, 1))
              for flow in flows]
    return shuffled_rounds(rng, queues)


SETS = {
    "workload": (workload_set, 1001),
    "basic_a": (basic_set, 1002),
    "basic_b": (basic_set, 1003),
    "backpressure": (backpressure_set, 1004),
    "flows512": (flows512_set, 1005),
    "body": (body_set, 1006),
    "malformed": (malformed_set, 1007),
    "framing": (framing_set, 1008),
    "race": (race_set, 1009),
    "tables_alt": (alternate_set, 1010),
    "race_bind_during_swap": (race_bind_set, 1011),
    "race_place_during_swap": (race_place_set, 1012),
    "race_forward_twice": (race_forward_set, 1013),
    "writeback_burst": (writeback_burst_set, 1014),
    "flush_before": (flush_before_set, 1015),
    "flush_after": (flush_after_set, 1016),
    "race_return_bank": (race_return_bank_set, 1017),
    "race_return_mixed": (race_return_mixed_set, 1018),
    "stop_binds": (stop_binds_set, 1019),
    "pool_fill": (pool_fill_set, 1020),
    "valid_forms": (valid_forms_set, 1021),
}

# sets that the bench may send several times over, so each flow restarts at its first beat
REPLAYED_SETS = ("race_return_bank", "race_return_mixed")

# sets whose tokens come from the second image
ALTERNATE_SETS = ("tables_alt", "flush_before")



def build_set(name):
    function, seed = SETS[name]
    return function(random.Random(seed))


def beat_lines(beats):
    return [HEADER_LINE] + [beat_line(beat) for beat in beats] + ["0" * 76]


def token_lines(tokens):
    return [HEADER_LINE] + ["%08x" % token for token in tokens] + ["0" * 8]


def check_set(name, beats, tokens):
    for beat in beats:
        assert 0 <= beat.flow < FLOWS and len(beat.data) <= BEAT_BYTES
        assert beat.data or not beat.tuser, "empty beat with tuser"
        assert beat_line(beat) != "0" * 76
    kinds = [engine.split_token(token)[1] for token in tokens]
    if name in ("workload", "basic_a", "basic_b", "backpressure", "framing", "race",
                "race_bind_during_swap", "race_place_during_swap", "race_forward_twice",
                "writeback_burst", "flush_before", "flush_after", "race_return_bank",
                "race_return_mixed", "stop_binds", "pool_fill", "valid_forms"):
        assert grammar.TOKEN_ERROR not in kinds, "%s: unexpected ERROR token" % name
    if name in REPLAYED_SETS:
        first = {}
        for beat in beats:
            first.setdefault(beat.flow, beat)
        assert all(beat.tuser for beat in first.values()), "%s: a flow starts without tuser" % name
    if name == "workload":
        assert sum(len(beat.data) for beat in beats) >= 60000
        assert all(len(beat.data) == BEAT_BYTES for beat in beats)


def generate():
    images = {"tables": compile_tables.main_image(), "tables_alt": compile_tables.alternate_image()}
    files = {}
    for folder, image in images.items():
        files[folder + "/state_table.hex"] = image.state_table_lines()
        files[folder + "/transition_table.hex"] = image.transition_table_lines()

    summary = []
    for name in SETS:
        beats = build_set(name)
        image = images["tables_alt" if name in ALTERNATE_SETS else "tables"]
        tokens = engine.tokens_for(image, beats)
        check_set(name, beats, tokens)
        files[name + "/beats.hex"] = beat_lines(beats)
        files[name + "/tokens.hex"] = token_lines(tokens)
        flows = len({beat.flow for beat in beats})
        size = sum(len(beat.data) for beat in beats)
        summary.append((name, flows, len(beats), size, len(tokens)))
    return images, files, summary


# sets for the stricter framing rule of the ECO revision

# Base sets whose tokens the rule changes. Each is written again as eco_NAME with the
# tokens of the ECO revision, and every other base set must come out unchanged.
ECO_CHANGED_SETS = ("framing",)

CL = b"Content-Length"
TE = b"Transfer-Encoding"


def post(headers, body=b""):
    return request(b"POST", b"/p", headers, body)


def follow(number):
    return request(b"GET", b"/next/%d" % number, [(b"Host", b"n")])


def cut(rng, stream, positions, low=8, high=32):
    # beats end at each given position, and are split at random in between
    edges = [0] + list(positions) + [len(stream)]
    pieces = []
    for start, end in zip(edges, edges[1:]):
        pieces += split(rng, stream[start:end], low, high)
    return pieces


def header_block_end(stream):
    return stream.index(b"\r\n\r\n") + 4


# Streams with the number of SMUGGLE tokens that each must make
ECO_TRIGGERS = (
    (post([(TE, b"chunked"), (CL, b"5")], chunked([b"hello"])) + follow(1), 1),
    (post([(CL, b"9"), (b"transfer-encoding", b"  CHUNKED \t")], chunked([b"worlds"])) + follow(2), 1),
    (post([(CL, b"5"), (CL, b"12")], b"a" * 12) + follow(3), 1),
    (post([(CL, b"12"), (CL, b"5")], b"b" * 5) + follow(4), 1),
    (post([(CL, b"0"), (TE, b"chunked")], chunked([])) + follow(5), 1),
    (post([(CL, b"5"), (CL, b"5"), (CL, b"7")]) + follow(6), 1),
    (post([(TE, b"chunked"), (CL, b"4"), (CL, b"9")], chunked([b"wxyz"])) + follow(7), 1),
    (response(200, b"OK", [(CL, b"4"), (TE, b"chunked")], chunked([b"resp"])) + follow(8), 1),
    (post([(TE, b"gzip, chunked"), (CL, b"3")], chunked([b"abc"])) + follow(10), 1),
    # the forced byte would commit the last chunk, or would be a CR
    (post([(CL, b"3"), (TE, b"chunked")]) + b"\n" + follow(9), 1),
    (post([(CL, b"3"), (TE, b"chunked")]) + b"\r\n0\r\n\r\n", 1),
    # a clean message ahead, so the flag comes later in the connection
    (request(b"GET", b"/first", [(b"Host", b"a")]) + post([(CL, b"2"), (CL, b"3")], b"xyz"), 1),
)

ECO_NON_TRIGGERS = (
    (post([(CL, b"6"), (CL, b"6")], b"c" * 6) + follow(11), 0),
    (post([(CL, b"6"), (CL, b"006")], b"d" * 6) + follow(12), 0),
    (post([(TE, b"gzip"), (CL, b"3")], b"abc") + follow(13), 0),
    (post([(TE, b"chunked, gzip"), (CL, b"3")], b"abc") + follow(14), 0),
    (post([(TE, b"chunkedx"), (CL, b"3")], b"abc") + follow(15), 0),
    (post([(b"Content-Lengths", b"3"), (TE, b"chunked")], chunked([b"abc"])) + follow(16), 0),
    (post([(TE, b"chunked"), (TE, b"chunked")], chunked([b"abc"])) + follow(17), 0),
    # the flags belong to one header block, and trailers are not matched
    (post([(CL, b"3")], b"abc") + post([(TE, b"chunked")], chunked([b"abc"])) + follow(18), 0),
    (post([(TE, b"chunked")], chunked([b"abc"], [(CL, b"5")])) + follow(19), 0),
)


def eco_triggers_set(rng):
    flows = rng.sample(range(FLOWS), 40)
    queues = []
    expected = {}
    for stream, count in ECO_TRIGGERS + ECO_NON_TRIGGERS:
        flow = flows.pop()
        queues.append(flow_beats(rng, flow, split(rng, stream, 3, 32)))
        expected[flow] = count

    # beat edges at the flag: after the blank line, inside it, inside the header names,
    # and one byte a beat
    flagged = post([(CL, b"5"), (TE, b"chunked")], chunked([b"edges"])) + follow(20)
    end = header_block_end(flagged)
    names = (flagged.index(CL) + 7, flagged.index(TE) + 9)
    for pieces in (cut(rng, flagged, [end]), cut(rng, flagged, [end - 1]), cut(rng, flagged, names),
                   split(rng, flagged, 1, 1)):
        flow = flows.pop()
        queues.append(flow_beats(rng, flow, pieces))
        expected[flow] = 1

    # a restart after the flag and after a conflict whose header block is still open
    good = post([(CL, b"4")], b"good") + follow(21)
    for head, count in ((post([(CL, b"5"), (TE, b"chunked")]), 1),
                        (post([(CL, b"5"), (CL, b"8")])[:-2], 0)):
        flow = flows.pop()
        queue = flow_beats(rng, flow, split(rng, head, 8, 32))
        queue += flow_beats(rng, flow, split(rng, good, 8, 32), restart=True)
        queues.append(queue)
        expected[flow] = count
    return interleave(rng, queues), expected


def eco_swap_set(rng):
    # Three flows for every slot and one beat a segment. A flow's next beat mostly comes 40
    # to 60 beats after its last, so it has left its slot by then. Beats end after the first
    # framing header and on the LF of the blank line, so the flags and the forced byte
    # each meet a swap.
    shapes = (
        (post([(CL, b"5"), (TE, b"chunked")], chunked([b"hello"])) + follow(31), 1),
        (post([(TE, b"chunked"), (CL, b"5")], b"hello") + follow(32), 1),
        (post([(CL, b"5"), (CL, b"7")], b"abcdefg") + follow(33), 1),
        (post([(CL, b"7"), (CL, b"7")], b"abcdefg") + follow(34), 0),
    )
    queues = []
    expected = {}
    for index, flow in enumerate(rng.sample(range(FLOWS), 72)):
        stream, count = shapes[index % len(shapes)]
        request_line = stream.index(b"\r\n") + 2
        first_header = stream.index(b"\r\n", request_line) + 2
        pieces = cut(rng, stream, [first_header, header_block_end(stream)])
        queues.append(flow_beats(rng, flow, pieces, segment=(1, 1)))
        expected[flow] = count
    gap = lambda: rng.choice((rng.randint(40, 60), rng.randint(40, 60), rng.randint(1, 4)))
    return returning(rng, queues, gap), expected


# Heads that the core reset cuts, and the message that each flow sends after the reset.
# A flag that outlived the reset would change the tokens of that message.
ECO_RESET_HEADS = (
    (post([(CL, b"5"), (TE, b"chunked")])[:-2], False),
    (post([(CL, b"5"), (CL, b"6")])[:-2], False),
    (post([(TE, b"chunked"), (CL, b"5")]), False),
    (post([(CL, b"5"), (TE, b"chunked")], b"5"), False),
    (post([(TE, b"chunked")])[:-2], False),
    (post([(CL, b"5")])[:-2], True),
)

ECO_RESET_FLOWS = 36


def eco_reset_flows():
    return random.Random(ECO_SETS["eco_reset_before"][1]).sample(range(FLOWS), ECO_RESET_FLOWS)


def eco_fill_flow():
    return next(flow for flow in range(FLOWS) if flow not in eco_reset_flows())


def eco_fill_set(rng):
    # Full beats of one flagged header block that never ends. With egress held, the lane runs
    # out of credits within two beats and the rest wait in the pool for the core reset.
    head = b"POST /fill HTTP/1.1\r\nContent-Length: 5\r\nTransfer-Encoding: chunked\r\n"
    stream = head + b"X:\r\n" * ((64 * BEAT_BYTES - len(head)) // 4)
    stream = stream[:len(stream) - len(stream) % BEAT_BYTES]
    pieces = [stream[index:index + BEAT_BYTES] for index in range(0, len(stream), BEAT_BYTES)]
    return flow_beats(rng, eco_fill_flow(), pieces, segment=(64, 64)), None


def eco_reset_before_set(rng):
    queues = []
    for index, flow in enumerate(eco_reset_flows()):
        head, _ = ECO_RESET_HEADS[index % len(ECO_RESET_HEADS)]
        queues.append(flow_beats(rng, flow, split(rng, head, 4, 32), segment=(1, 2)))
    return shuffled_rounds(rng, queues), None


def eco_reset_after_set(rng):
    # no tuser: the clear walk alone must have left every flow at the initial context
    queues = []
    for index, flow in enumerate(eco_reset_flows()):
        _, length_seen = ECO_RESET_HEADS[index % len(ECO_RESET_HEADS)]
        if length_seen:
            stream = post([(TE, b"chunked")], chunked([b"abc"])) + follow(41)
        else:
            stream = post([(CL, b"3")], b"abc") + follow(42)
        queues.append(flow_beats(rng, flow, split(rng, stream, 4, 16), restart=False, segment=(1, 1)))
    stream = post([(CL, b"3")], b"abc") + follow(43)
    queues.append(flow_beats(rng, eco_fill_flow(), split(rng, stream, 4, 16), restart=False))
    return shuffled_rounds(rng, queues), {flow: 0 for flow in eco_reset_flows() + [eco_fill_flow()]}


ECO_SETS = {
    "eco_triggers": (eco_triggers_set, 2001),
    "eco_swap": (eco_swap_set, 2002),
    "eco_reset_before": (eco_reset_before_set, 2003),
    "eco_fill": (eco_fill_set, 2005),
    "eco_reset_after": (eco_reset_after_set, 2004),
}


def check_smuggle_counts(name, tokens, expected):
    counts = {flow: 0 for flow in expected}
    for token in tokens:
        flow, kind, _, _ = engine.split_token(token)
        if kind == grammar.TOKEN_SMUGGLE:
            counts[flow] = counts.get(flow, 0) + 1
    for flow, count in expected.items():
        assert counts[flow] == count, "%s: flow %d makes %d SMUGGLE, expected %d" % (
            name, flow, counts[flow], count)


def generate_eco():
    image = compile_tables.main_image()
    files = {}
    summary = []
    sets = []

    # base sets under the rule
    for name in SETS:
        beats = build_set(name)
        set_image = compile_tables.alternate_image() if name in ALTERNATE_SETS else image
        base = engine.tokens_for(set_image, beats)
        tokens = engine.tokens_for(set_image, beats, engine.ECO)
        if name in ECO_CHANGED_SETS:
            assert tokens != base, "%s: the rule no longer changes this set" % name
            sets.append(("eco_" + name, beats, tokens))
        else:
            assert tokens == base, "%s: the rule changes this set, list it in ECO_CHANGED_SETS" % name

    for name, (function, seed) in ECO_SETS.items():
        beats, expected = function(random.Random(seed))
        tokens = engine.tokens_for(image, beats, engine.ECO)
        if expected is not None:
            check_smuggle_counts(name, tokens, expected)
        sets.append((name, beats, tokens))

    for name, beats, tokens in sets:
        check_set(name, beats, tokens)
        files[name + "/beats.hex"] = beat_lines(beats)
        files[name + "/tokens.hex"] = token_lines(tokens)
        flows = len({beat.flow for beat in beats})
        size = sum(len(beat.data) for beat in beats)
        summary.append((name, flows, len(beats), size, len(tokens)))
    return {}, files, summary


def main():
    parser = argparse.ArgumentParser(description="write tests/cases")
    parser.add_argument("--output", default=os.path.join(ROOT, "tests", "cases"))
    parser.add_argument("--check", action="store_true", help="compare with the files on disk, write nothing")
    parser.add_argument("--revision", choices=engine.REVISIONS, default=engine.BASE,
                        help="eco writes the sets of the stricter framing rule, eco_*")
    options = parser.parse_args()

    if options.revision == engine.ECO:
        images, files, summary = generate_eco()
    else:
        images, files, summary = generate()
    stale = []
    for relative, lines in files.items():
        path = os.path.join(options.output, relative)
        text = "\n".join(lines) + "\n"
        if options.check:
            if not os.path.exists(path) or open(path).read() != text:
                stale.append(relative)
            continue
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as handle:
            handle.write(text)

    for folder, image in images.items():
        used = image.entries_used()
        print("%-12s states %d, transition entries %d of %d (%.1f%%)"
              % (folder, image.states_used(), used, compile_tables.TABLE_ENTRIES,
                 100.0 * used / compile_tables.TABLE_ENTRIES))
    print("%-12s %5s %6s %7s %7s" % ("set", "flows", "beats", "bytes", "tokens"))
    for row in summary:
        print("%-12s %5d %6d %7d %7d" % row)
    if stale:
        print("stale: " + " ".join(stale))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
