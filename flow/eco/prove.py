"""Proofs by z3 that nets of two netlists compute the same function of their registers, ports and macros."""

import os
import subprocess
import tempfile

from netlist import NetlistError, pin_base, compile_function, pins_of


def _term(tree, pins):
    kind = tree[0]
    if kind == "pin":
        return pins[tree[1]]
    if kind == "const":
        return "true" if tree[1] else "false"
    if kind == "not":
        return f"(not {_term(tree[1], pins)})"
    return f"({kind} {_term(tree[1], pins)} {_term(tree[2], pins)})"


class Prover:
    """Each net becomes a definition in SMT-LIB over one variable per source (a register's RTL value,
    an input port bit, a macro output pin), and z3 is asked whether a pair can differ."""

    def __init__(self, simulations, timeout_ms=20000):
        self.simulations = simulations
        self.timeout_ms = timeout_ms
        self.names = {}
        self.sources = {}
        self.lines = []
        self.proved = set()

    def _source(self, key):
        if key not in self.sources:
            self.sources[key] = f"s{len(self.sources)}"
            self.lines.append(f"(declare-const {self.sources[key]} Bool)")
        return self.sources[key]

    def name(self, tag, net):
        """The SMT name of a net, with the definitions of its cone written out first."""
        simulation = self.simulations[tag]
        stack = [net]
        while stack:
            current = stack[-1]
            if (tag, current) in self.names:
                stack.pop()
                continue
            kind, detail = simulation.source.get(current, ("open", current))
            if kind == "constant":
                value = "true" if simulation.values[current][0] & 1 else "false"
                self._define(tag, current, value)
                stack.pop()
                continue
            if kind in ("port", "box", "open"):
                self._define(tag, current, self._source(f"{kind}:{detail}"))
                stack.pop()
                continue
            driver = simulation.driver.get(current)
            if driver is None:
                raise NetlistError(f"net {current} has no driver")
            cell, pin = driver
            if cell == "alias":
                if (tag, pin) in self.names:
                    self._define(tag, current, self.names[(tag, pin)])
                    stack.pop()
                else:
                    stack.append(pin)
                continue
            lib = simulation.library[cell.type]
            if kind == "register":
                variable = self._source(f"register:{detail}")
                stored = variable if simulation.polarity[cell.name] else f"(not {variable})"
                state, complement = lib.state
                tree = compile_function(lib.functions[pin_base(pin)])
                self._define(tag, current, _term(tree, {state: stored, complement: f"(not {stored})"}))
                stack.pop()
                continue
            tree = compile_function(lib.functions[pin])
            inputs = [cell.connections[p] for p in pins_of(tree)]
            missing = [n for n in inputs if (tag, n) not in self.names]
            if missing:
                stack.extend(missing)
                continue
            pins = {p: self.names[(tag, cell.connections[p])] for p in pins_of(tree)}
            self._define(tag, current, _term(tree, pins))
            stack.pop()
        return self.names[(tag, net)]

    def _define(self, tag, net, term):
        name = f"{tag}{len(self.names)}"
        self.names[(tag, net)] = name
        self.lines.append(f"(define-fun {name} () Bool {term})")

    def equal(self, pairs):
        """For each pair ((tag, net), (tag, net)): True if proved equal, False if a difference exists,
        None if z3 gave no answer in time."""
        if not pairs:
            return []
        checks = []
        for (tag_a, net_a), (tag_b, net_b) in pairs:
            a = self.name(tag_a, net_a)
            b = self.name(tag_b, net_b)
            checks.append(f"(push 1)\n(assert (xor {a} {b}))\n(check-sat)\n(pop 1)")
        text = "\n".join([f"(set-option :timeout {self.timeout_ms})"] + self.lines + checks) + "\n"
        with tempfile.NamedTemporaryFile("w", suffix=".smt2", delete=False) as query:
            query.write(text)
            path = query.name
        try:
            result = subprocess.run(["z3", "-smt2", path], capture_output=True, text=True, check=False)
        except OSError as error:
            raise NetlistError(f"z3 did not run: {error}") from error
        finally:
            os.unlink(path)
        answers = [line.strip() for line in result.stdout.splitlines() if line.strip() in ("sat", "unsat", "unknown")]
        if len(answers) != len(pairs):
            raise NetlistError(f"z3 answered {len(answers)} of {len(pairs)} checks: {result.stderr.strip()[:300]}")
        return [{"unsat": True, "sat": False}.get(answer) for answer in answers]
