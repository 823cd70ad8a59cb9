# Self-test of the grammar, table compiler, engine model and generated cases

import os
import re
import sys
import unittest

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, ROOT)
sys.path.insert(0, os.path.join(ROOT, "tests"))

import gen_cases  # noqa: E402
from model import compile_tables  # noqa: E402
from model import engine  # noqa: E402
from model import http_grammar as grammar  # noqa: E402

MAIN = compile_tables.main_image()
ALTERNATE = compile_tables.alternate_image()


def alternate_grammar():
    return grammar.Grammar(grammar.shifted_ids(grammar.METHOD_IDS, 16),
                           grammar.shifted_ids(grammar.FIELD_IDS, 16))


def run(data, image=MAIN, flow=3):
    return [engine.split_token(word)[1:] for word in engine.Flow(image, flow).feed(data, restart=True)]


class PackageConstants(unittest.TestCase):
    def test_matches_hl_pkg(self):
        with open(os.path.join(ROOT, "rtl", "hl_pkg.sv")) as handle:
            text = handle.read()
        found = dict(re.findall(r"localparam logic \[\d+:0\] ((?:OP|TOKEN|STATE)_\w+) = \d+'d(\d+);", text))
        expected = {}
        for name in dir(grammar):
            if name.startswith(("OP_", "TOKEN_")):
                expected[name] = getattr(grammar, name)
        for name, code in grammar.FIXED_STATES.items():
            expected["STATE_" + name] = code
        self.assertEqual(set(found), set(expected))
        for name, value in expected.items():
            self.assertEqual(int(found[name]), value, name)


class Tables(unittest.TestCase):
    def test_lookup_matches_grammar(self):
        self.assertEqual(compile_tables.mismatches(MAIN, grammar.Grammar()), [])
        self.assertEqual(compile_tables.mismatches(ALTERNATE, alternate_grammar()), [])

    def test_corrupt_entry_is_found(self):
        rows = list(MAIN.transition_rows)
        used = next(index for index in range(compile_tables.TABLE_ENTRIES)
                    if MAIN.entry(index) != compile_tables.UNUSED_ENTRY)
        rows[used >> 3] ^= 1 << (16 * (used & 7))
        broken = compile_tables.TableImage(MAIN.state_words, rows, MAIN.numbering)
        self.assertNotEqual(compile_tables.mismatches(broken, grammar.Grammar()), [])

    def test_sizes_and_fixed_rows(self):
        for image in (MAIN, ALTERNATE):
            self.assertEqual(len(image.state_words), 256)
            self.assertEqual(len(image.transition_rows), 256)
            self.assertLessEqual(image.states_used(), 256)
            self.assertEqual(image.numbering["START"], 0)
            self.assertEqual(image.numbering["CHUNK_SIZE"], 1)
            self.assertEqual(image.numbering["CHUNK_DATA_END"], 2)
            self.assertEqual(image.numbering["TRAILER"], 3)
            self.assertEqual(image.numbering["ERROR"], 255)
            for code in range(256):
                if code not in image.names or code == 255:
                    _, default, op, _ = compile_tables.split_state_word(image.state_words[code])
                    self.assertEqual((default, op), (255, 0))

    def test_error_absorbs_without_override(self):
        # table contents alone keep ERROR in ERROR
        base, default, _, _ = compile_tables.split_state_word(MAIN.state_words[255])
        for value in range(256):
            entry = MAIN.entry((base + value) % compile_tables.TABLE_ENTRIES)
            following = entry & 0xFF if entry >> 8 == 255 else default
            self.assertEqual(following, 255)

    def test_alternate_changes_both_tables(self):
        self.assertNotEqual(MAIN.state_words, ALTERNATE.state_words)
        self.assertNotEqual(MAIN.transition_rows, ALTERNATE.transition_rows)

    def test_hex_round_trip(self):
        folder = os.path.join(ROOT, "tests", "cases", "tables")
        image = compile_tables.read_image(folder)
        self.assertEqual(image.state_words, MAIN.state_words)
        self.assertEqual(image.transition_rows, MAIN.transition_rows)


class Tokens(unittest.TestCase):
    def test_request_words(self):
        flow = engine.Flow(MAIN, 0x1A5)
        words = flow.feed(b"GET /a HTTP/1.1\r\nHost: x\r\n\r\n", restart=True)
        self.assertEqual(["%08x" % word for word in words],
                         ["d2880803", "d2900006", "d298080f", "d2a80815", "d2b0001b"])

    def test_response(self):
        self.assertEqual(run(b"HTTP/1.0 503 Busy\r\nServer: s\r\n\r\n"),
                         [(4, 5, 12), (5, 0, 25), (6, 0, 31)])

    def test_known_fields_any_case(self):
        text = b"".join(b"%s: 1\r\n" % name.upper().encode() for name in grammar.FIELD_IDS)
        tokens = run(b"OPTIONS * HTTP/1.1\r\n" + text + b"HOSTS: v\r\nHos: v\r\n\r\n")
        arguments = [arg for kind, arg, _ in tokens if kind == grammar.TOKEN_FIELD]
        self.assertEqual(arguments, list(grammar.FIELD_IDS.values()) + [0, 0])

    def test_every_method(self):
        for method, method_id in grammar.METHOD_IDS.items():
            tokens = run(method.encode() + b" / HTTP/1.0\r\n\r\n")
            self.assertEqual(tokens[0], (grammar.TOKEN_METHOD, method_id, len(method)))
            self.assertEqual(tokens[2][:2], (grammar.TOKEN_VERSION, 0))

    def test_unlisted_methods(self):
        for method in (b"PROPFIND", b"MKCOL", b"REPORT", b"LINK", b"GeT", b"GE", b"HTTP", b"POSTS", b"M-SEARCH"):
            tokens = run(method + b" /x HTTP/1.1\r\nHost: a\r\n\r\n")
            self.assertEqual([token[:2] for token in tokens],
                             [(grammar.TOKEN_METHOD, grammar.OTHER_METHOD), (2, 0), (3, 1), (5, 1), (6, 0)], method)
            self.assertEqual(tokens[0][2], len(method))
        for bad in (b" GET", b"GE\r\n", b"PROP\nFIND", b"FET@CH"):
            tokens = run(bad + b" / HTTP/1.1\r\n\r\n")
            self.assertEqual(tokens[0][0], grammar.TOKEN_ERROR, bad)

    def test_coding_lists(self):
        head = b"POST / HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: "
        for value, framing in ((b"gzip, chunked", 2), (b"deflate ,gzip,\tChunked ", 2),
                               (b"gzip;level=9, , chunked,", 2), (b"chunked, chunked", 2),
                               (b"chunked, gzip", 1), (b"gzip", 1), (b"gzip, chunkedx", 1),
                               (b"chunk, gzip", 1), (b"chunked;x=1", 1)):
            tokens = run(head + value + b"\r\n\r\n")
            self.assertEqual(tokens[-1][:2], (grammar.TOKEN_HEADERS_END, framing), value)
        self.assertEqual(run(head + b"gzip, \x0bchunked\r\n")[-1][0], grammar.TOKEN_ERROR)

        # the stricter framing rule reads the same flag
        flow = engine.Flow(MAIN, 1, engine.ECO)
        words = flow.feed(head + b"gzip, chunked\r\n\r\n0", restart=True)
        self.assertEqual([engine.split_token(word)[1:3] for word in words[-2:]],
                         [(grammar.TOKEN_SMUGGLE, 1), (grammar.TOKEN_ERROR, grammar.CHUNK_SIZE)])

    def test_coding_list_over_field_lines(self):
        # the framing follows the last coding of the whole list, as if its lines were one
        for lines, framing in (((b"chunked", b"gzip"), 1), ((b"gzip", b"chunked"), 2),
                               ((b"chunked", b"gzip, chunked"), 2), ((b"chunked", b"chunked, gzip"), 1),
                               ((b"chunked", b""), 2), ((b"chunked", b" , "), 2),
                               ((b"chunked", b"chunk"), 1), ((b"gzip, chunked", b"br,"), 1)):
            head = b"POST / HTTP/1.1\r\n" + b"".join(b"Transfer-Encoding: %s\r\n" % line for line in lines)
            tokens = run(head + b"Content-Length: 3\r\n\r\nabc")
            self.assertEqual(tokens[-1][:2], (grammar.TOKEN_HEADERS_END, framing), lines)
        tokens = run(b"HTTP/1.1 200 OK\r\nTransfer-Encoding: chunked\r\nTransfer-Encoding: gzip\r\n\r\n")
        self.assertEqual(tokens[-1][:3], (grammar.TOKEN_HEADERS_END, 0, 71))
        flow = engine.Flow(MAIN, 1, engine.ECO)
        words = flow.feed(b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\nTransfer-Encoding: gzip\r\n"
                          b"Content-Length: 3\r\n\r\nabc", restart=True)
        self.assertEqual(engine.split_token(words[-1])[1:4], (grammar.TOKEN_HEADERS_END, 1, 90))

    def test_reason_with_obs_text(self):
        tokens = run(b"HTTP/1.1 200 Tr\xe8s bien\r\nContent-Length: 0\r\n\r\n")
        self.assertEqual([token[:2] for token in tokens], [(4, 2), (5, 2), (6, 0)])
        self.assertEqual(run(b"HTTP/1.1 200 \x80\xff\t \r\n\r\n")[-1][:2], (6, 0))
        self.assertEqual(run(b"HTTP/1.1 200 O\x7fK\r\n")[-1][0], grammar.TOKEN_ERROR)

    def test_chunk_extension_after_white_space(self):
        head = b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n"
        for size in (b"5 ;ext=1", b"5\t; ext = 1", b"5  ;a;b=\"q\""):
            tokens = run(head + size + b"\r\nhello\r\n0 ;last\r\n\r\n")
            self.assertEqual([token[:2] for token in tokens[4:]], [(6, 2), (7, 0), (7, 1), (8, 0)], size)
        self.assertEqual(run(head + b"5 \r\n")[-1][0], grammar.TOKEN_ERROR)

    def test_content_length_body_is_skipped(self):
        flow = engine.Flow(MAIN, 1)
        words = flow.feed(b"POST / HTTP/1.1\r\nContent-Length: 12\r\n\r\n" + b"GET / HTTP/1.1\r\n\r\n"[:12]
                          + b"PUT / HTTP/1.1\r\n\r\n", restart=True)
        kinds = [engine.split_token(word)[1:3] for word in words]
        self.assertEqual(kinds[4], (grammar.TOKEN_HEADERS_END, 1))
        self.assertEqual(kinds[5], (grammar.TOKEN_METHOD, 4))
        self.assertEqual(flow.skipped, 12)

    def test_chunked_message(self):
        tokens = run(b"POST / HTTP/1.1\r\nTransfer-Encoding: ChunKed \r\n\r\n"
                     b"3;a=b\r\nabc\r\n0\r\nX-T: 1\r\n\r\n")
        self.assertEqual([token[:2] for token in tokens[3:]],
                         [(5, 3), (6, 2), (7, 0), (7, 1), (5, 0), (8, 0)])

    def test_chunked_wins_over_length(self):
        tokens = run(b"POST / HTTP/1.1\r\nContent-Length: 3\r\nTransfer-Encoding: chunked\r\n\r\n0\r\n\r\n")
        self.assertIn((6, 2), [token[:2] for token in tokens])

    def test_last_length_wins(self):
        flow = engine.Flow(MAIN, 1)
        flow.feed(b"POST / HTTP/1.1\r\nContent-Length: 3\r\nContent-Length: 9\r\n\r\n", restart=True)
        self.assertEqual((flow.context.body, flow.context.length), (1, 9))

    def test_conflict_flag(self):
        flow = engine.Flow(MAIN, 1)
        flow.feed(b"POST / HTTP/1.1\r\nContent-Length: 3\r\nContent-Length: 9\r\n", restart=True)
        self.assertEqual(flow.context.cl_conflict, 1)
        flow.feed(b"\r\n")
        self.assertEqual(flow.context.cl_conflict, 0)

    def test_length_limit(self):
        head = b"POST / HTTP/1.1\r\nContent-Length: "
        self.assertEqual(run(head + b"4294967295\r\n\r\n")[-1][:2], (6, 1))
        error = run(head + b"4294967296\r\n")[-1]
        self.assertEqual(error, (grammar.TOKEN_ERROR, MAIN.numbering["length digits"], len(head) + 9))

    def test_chunk_limit(self):
        head = b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n"
        self.assertEqual(run(head + b"ffffffff\r\n")[-1][:2], (7, 0))
        self.assertEqual(run(head + b"fffffffff")[-1][:2], (grammar.TOKEN_ERROR, MAIN.numbering["chunk size"]))

    def test_error_token_once(self):
        tokens = run(b"GET / HTTP/1.1\r\nBad Name: x\r\n\r\nGET / HTTP/1.1\r\n\r\n")
        errors = [token for token in tokens if token[0] == grammar.TOKEN_ERROR]
        self.assertEqual(errors, [(9, MAIN.numbering["field name"], 19)])
        self.assertEqual(tokens[-1][0], grammar.TOKEN_ERROR)

    def test_bare_line_feed_commits_chunk(self):
        head = b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n"
        self.assertEqual(run(head + b"\n")[-1][:2], (grammar.TOKEN_CHUNK, 1))
        self.assertEqual(run(head + b"5;x\n")[-1][:2], (grammar.TOKEN_CHUNK, 0))

    def test_commit_wins_over_table_error(self):
        # drop the LF edge of CHUNK_SIZE so that the tables say ERROR there
        base, _, _, _ = compile_tables.split_state_word(MAIN.state_words[grammar.CHUNK_SIZE])
        index = (base + grammar.LF) % compile_tables.TABLE_ENTRIES
        rows = list(MAIN.transition_rows)
        rows[index >> 3] |= 0xFFFF << (16 * (index & 7))
        image = compile_tables.TableImage(MAIN.state_words, rows, MAIN.numbering)
        self.assertEqual(image.lookup(grammar.CHUNK_SIZE, grammar.LF), grammar.ERROR)
        flow = engine.Flow(image, 1)
        words = flow.feed(b"POST / HTTP/1.1\r\nTransfer-Encoding: chunked\r\n\r\n\n", restart=True)
        self.assertEqual(engine.split_token(words[-1])[1:3], (grammar.TOKEN_CHUNK, 1))
        self.assertEqual(flow.context.state, grammar.TRAILER)

    def test_restart_and_offset_wrap(self):
        flow = engine.Flow(MAIN, 2)
        flow.feed(b"POST / HTTP/1.1\r\nContent-Length: 3000\r\n\r\n" + b"x" * 3000, restart=True)
        word = flow.feed(b"GET / HTTP/1.1\r\n")[0]
        self.assertEqual(engine.split_token(word)[3], (41 + 3000 + 3) % 2048)
        word = flow.feed(b"GET / HTTP/1.1\r\n", restart=True)[0]
        self.assertEqual(engine.split_token(word)[3], 3)

    def test_alternate_ids(self):
        main = run(b"PATCH / HTTP/1.1\r\nCookie: a\r\nX: b\r\n\r\n")
        other = run(b"PATCH / HTTP/1.1\r\nCookie: a\r\nX: b\r\n\r\n", ALTERNATE)
        self.assertEqual([token[1] for token in other], [25, 0, 1, 24, 0, 0])
        self.assertEqual([(token[0], token[2]) for token in main], [(token[0], token[2]) for token in other])


class Cases(unittest.TestCase):
    def test_beat_line(self):
        line = gen_cases.beat_line(engine.Beat(0x1FF, b"AB", 1, 1))
        self.assertEqual(len(line), 76)
        self.assertEqual(line, "1ff3" + "00000003" + "0" * 60 + "4241")

    def test_files_are_current(self):
        _, files, _ = gen_cases.generate()
        folder = os.path.join(ROOT, "tests", "cases")
        for relative, lines in files.items():
            with open(os.path.join(folder, relative)) as handle:
                self.assertEqual(handle.read(), "\n".join(lines) + "\n", relative)

    def test_set_sizes(self):
        _, files, summary = gen_cases.generate()
        beats = {name: count for name, _, count, _, _ in summary}
        self.assertEqual(set(beats), set(gen_cases.SETS))
        self.assertLessEqual(beats["workload"], 2500)
        for relative, lines in files.items():
            self.assertEqual(lines[0], compile_tables.HEADER_LINE)


if __name__ == "__main__":
    unittest.main()
