// ============================================================================
// faultsim.cpp : three-valued stuck-at simulation of scan patterns
// ============================================================================

#include <algorithm>
#include <atomic>
#include <chrono>
#include <climits>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <mutex>
#include <sstream>
#include <string>
#include <thread>
#include <vector>

typedef uint64_t W;
static const W ALL = ~(W)0;

// Dual rail: one = known 1, zero = known 0, neither = X
struct V {
  W one, zero;
};
static inline bool same(const V &a, const V &b) { return a.one == b.one && a.zero == b.zero; }
static inline V vconst(char c) {
  if (c == '1') return {ALL, 0};
  if (c == '0') return {0, ALL};
  return {0, 0};
}
static inline V force(V v, W mask, int stuck) {
  if (stuck) return {v.one | mask, v.zero & ~mask};
  return {v.one & ~mask, v.zero | mask};
}
static inline V merge(V a, V b) { return {a.one & b.one, a.zero & b.zero}; }

static void fail(const std::string &message) {
  std::fprintf(stderr, "faultsim: %s\n", message.c_str());
  std::exit(2);
}

// ----------------------------------------------------------------------------
// Model
// ----------------------------------------------------------------------------

struct Cube {
  uint8_t ones, zeros;
};
struct Type {
  int inputs;
  std::vector<Cube> one, zero;
};

enum { COMB = 0, GATE = 1, FLOP = 2 };

struct Element {
  int kind;
  int type;
  int out;
  std::vector<int> in;  // comb: function inputs; gate: clk, enables; flop: data.., clk, clear, preset
  int data = 0;         // flop: number of data inputs
  int clock_inverted = 0, clear_low = 1, preset_low = 1;
  int enable_pin = -1;       // flop: the scan enable among the data pins
  unsigned functional = 0;   // pins read only when the scan or test enable is low
  unsigned tests = 0;        // clock gate: test enable pins
  int level = 0;
};

struct Model {
  int nets = 0;
  std::vector<int> inputs, outputs;
  std::vector<std::string> input_names, output_names;
  std::vector<Type> types;
  std::vector<Element> elements;
  std::vector<int> x_nets;
  std::vector<int> order;  // comb and clock gates, by level
  std::vector<int> flops;
  std::vector<std::vector<int>> fanout;       // net -> comb/gate elements
  std::vector<std::vector<int>> flop_fanout;  // net -> flops
  std::vector<int> output_of_net;             // net -> output index or -1
  std::vector<char> cone;                     // clock cone nets
  std::vector<int> cone_order;
  std::vector<int> clock_inputs;
  int levels = 0;
};

static V eval_type(const Type &type, const V *in) {
  V r{0, 0};
  for (const Cube &c : type.one) {
    W t = ALL;
    for (int i = 0; i < type.inputs; i++) {
      if (c.ones >> i & 1) t &= in[i].one;
      if (c.zeros >> i & 1) t &= in[i].zero;
    }
    r.one |= t;
  }
  for (const Cube &c : type.zero) {
    W t = ALL;
    for (int i = 0; i < type.inputs; i++) {
      if (c.ones >> i & 1) t &= in[i].one;
      if (c.zeros >> i & 1) t &= in[i].zero;
    }
    r.zero |= t;
  }
  return r;
}

// Latch of a clock gate after a phase with clock clk, enable en, held value held
static inline V latch_after(V clk, V en, V held) {
  W low = clk.zero, high = clk.one, unknown = ~(low | high);
  V m = merge(en, held);
  return {(low & en.one) | (high & held.one) | (unknown & m.one),
          (low & en.zero) | (high & held.zero) | (unknown & m.zero)};
}
static inline V gated(V clk, V latch) { return {clk.one & latch.one, clk.zero | latch.zero}; }

// Asynchronous clear and preset on a state
static inline V async_controls(const Element &e, V q, V clear, V preset, bool has_clear, bool has_preset) {
  if (has_clear) {
    W asserted = e.clear_low ? clear.zero : clear.one;
    W released = e.clear_low ? clear.one : clear.zero;
    q = {q.one & released, q.zero | asserted};
  }
  if (has_preset) {
    W asserted = e.preset_low ? preset.zero : preset.one;
    W released = e.preset_low ? preset.one : preset.zero;
    q = {q.one | asserted, q.zero & released};
  }
  return q;
}

// State after a clock pulse: next on a clean rising edge, held without one, else X where they differ
static inline V clocked(V clk_a, V clk_b, int inverted, V next, V q) {
  if (inverted) {
    std::swap(clk_a.one, clk_a.zero);
    std::swap(clk_b.one, clk_b.zero);
  }
  W rise = clk_a.zero & clk_b.one;
  W rise_possible = ~clk_a.one & ~clk_b.zero;
  W late_possible = ~clk_b.one & ~clk_a.zero;
  W hold = ~rise_possible & ~late_possible;
  W unknown = ~rise & ~hold;
  return {(rise & next.one) | (hold & q.one) | (unknown & next.one & q.one),
          (rise & next.zero) | (hold & q.zero) | (unknown & next.zero & q.zero)};
}

static std::ifstream open_input(const char *path) {
  std::ifstream in(path);
  if (!in) fail(std::string("cannot read ") + path);
  return in;
}

static void expect_word(std::istream &in, const char *word) {
  std::string got;
  if (!(in >> got) || got != word) fail(std::string("expected '") + word + "', read '" + got + "'");
}

static Model read_model(const char *path) {
  Model m;
  std::ifstream in = open_input(path);
  expect_word(in, "faultsim-model");
  int version;
  in >> version;
  expect_word(in, "nets");
  in >> m.nets;
  int count;
  expect_word(in, "inputs");
  in >> count;
  for (int i = 0; i < count; i++) {
    int net;
    std::string name;
    in >> net >> name;
    m.inputs.push_back(net);
    m.input_names.push_back(name);
  }
  expect_word(in, "outputs");
  in >> count;
  for (int i = 0; i < count; i++) {
    int net;
    std::string name;
    in >> net >> name;
    m.outputs.push_back(net);
    m.output_names.push_back(name);
  }
  expect_word(in, "types");
  in >> count;
  for (int i = 0; i < count; i++) {
    Type t;
    int ones, zeros;
    in >> t.inputs >> ones >> zeros;
    for (int k = 0; k < ones + zeros; k++) {
      int a, b;
      in >> a >> b;
      (k < ones ? t.one : t.zero).push_back({(uint8_t)a, (uint8_t)b});
    }
    m.types.push_back(t);
  }
  expect_word(in, "elements");
  in >> count;
  for (int i = 0; i < count; i++) {
    Element e;
    int n;
    in >> e.kind >> e.type >> e.out >> n;
    e.in.resize(n);
    for (int k = 0; k < n; k++) in >> e.in[k];
    if (e.kind == FLOP) in >> e.data >> e.clock_inverted >> e.clear_low >> e.preset_low >> e.enable_pin >> e.functional;
    if (e.kind == GATE) in >> e.functional >> e.tests;
    m.elements.push_back(e);
  }
  expect_word(in, "xnets");
  in >> count;
  m.x_nets.resize(count);
  for (int i = 0; i < count; i++) in >> m.x_nets[i];
  expect_word(in, "clocks");
  in >> count;
  for (int i = 0; i < count; i++) {
    int index;
    in >> index;
    m.clock_inputs.push_back(index);
  }
  expect_word(in, "end");
  return m;
}

static void prepare(Model &m) {
  int n = m.nets;
  m.fanout.assign(n, {});
  m.flop_fanout.assign(n, {});
  m.output_of_net.assign(n, -1);
  for (size_t i = 0; i < m.outputs.size(); i++) m.output_of_net[m.outputs[i]] = (int)i;
  std::vector<int> driver(n, -1);
  for (size_t i = 0; i < m.elements.size(); i++) {
    Element &e = m.elements[i];
    if (e.out >= 0) driver[e.out] = (int)i;
    if (e.kind == FLOP) {
      m.flops.push_back((int)i);
      for (int net : e.in)
        if (net >= 0) m.flop_fanout[net].push_back((int)i);
    } else {
      for (int net : e.in)
        if (net >= 0) m.fanout[net].push_back((int)i);
    }
  }
  for (auto &list : m.fanout) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }
  for (auto &list : m.flop_fanout) {
    std::sort(list.begin(), list.end());
    list.erase(std::unique(list.begin(), list.end()), list.end());
  }

  // Levels, with a combinational loop an error
  std::vector<int> pending(m.elements.size(), 0);
  std::vector<int> ready;
  for (size_t i = 0; i < m.elements.size(); i++) {
    Element &e = m.elements[i];
    if (e.kind == FLOP) continue;
    std::vector<int> sources;
    for (int net : e.in)
      if (net >= 0 && driver[net] >= 0 && m.elements[driver[net]].kind != FLOP) sources.push_back(net);
    std::sort(sources.begin(), sources.end());
    pending[i] = (int)(std::unique(sources.begin(), sources.end()) - sources.begin());
    if (!pending[i]) ready.push_back((int)i);
  }
  size_t head = 0;
  while (head < ready.size()) {
    int i = ready[head++];
    Element &e = m.elements[i];
    int level = 0;
    for (int net : e.in)
      if (net >= 0 && driver[net] >= 0 && m.elements[driver[net]].kind != FLOP)
        level = std::max(level, m.elements[driver[net]].level);
    e.level = level + 1;
    m.levels = std::max(m.levels, e.level + 1);
    if (e.out < 0) continue;
    m.order.push_back(i);
    for (int j : m.fanout[e.out])
      if (--pending[j] == 0) ready.push_back(j);
  }
  size_t gates = 0;
  for (auto &e : m.elements)
    if (e.kind != FLOP && e.out >= 0) gates++;
  if (m.order.size() != gates) fail("combinational loop in the netlist");
  std::stable_sort(m.order.begin(), m.order.end(),
                   [&](int a, int b) { return m.elements[a].level < m.elements[b].level; });

  // Clock cone: reached from a clock input and reaching a clock pin
  std::vector<char> forward(n, 0), backward(n, 0);
  std::vector<int> stack;
  for (int index : m.clock_inputs) {
    forward[m.inputs[index]] = 1;
    stack.push_back(m.inputs[index]);
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    for (int j : m.fanout[net]) {
      int out = m.elements[j].out;
      if (out >= 0 && !forward[out]) {
        forward[out] = 1;
        stack.push_back(out);
      }
    }
  }
  for (auto &e : m.elements) {
    int clock = e.kind == FLOP ? e.in[e.data] : (e.kind == GATE ? e.in[0] : -1);
    if (clock >= 0 && !backward[clock]) {
      backward[clock] = 1;
      stack.push_back(clock);
    }
  }
  while (!stack.empty()) {
    int net = stack.back();
    stack.pop_back();
    int d = driver[net];
    if (d < 0 || m.elements[d].kind == FLOP) continue;
    for (int in : m.elements[d].in)
      if (in >= 0 && !backward[in]) {
        backward[in] = 1;
        stack.push_back(in);
      }
  }
  m.cone.assign(n, 0);
  for (int i = 0; i < n; i++) m.cone[i] = forward[i] && backward[i];
  for (int i : m.order)
    if (m.elements[i].out >= 0 && m.cone[m.elements[i].out]) m.cone_order.push_back(i);
}

// ----------------------------------------------------------------------------
// Faults
// ----------------------------------------------------------------------------

enum { SITE_GATE_IN = 0, SITE_GATE_OUT = 1, SITE_CG_IN = 2, SITE_CG_OUT = 3, SITE_FLOP_IN = 4, SITE_FLOP_Q = 5 };

struct Fault {
  int site, element, pin, stuck;
  int seq;  // 0 not in shift simulation, 1 shift cone, 2 needs every gate
  int result = 0;  // 0 undetected, 1 DT, 2 DC
  int pattern = -1;
};

static std::vector<Fault> read_faults(const char *path) {
  std::ifstream in = open_input(path);
  expect_word(in, "faults");
  int count;
  in >> count;
  std::vector<Fault> faults(count);
  for (auto &f : faults) in >> f.site >> f.element >> f.pin >> f.stuck >> f.seq;
  expect_word(in, "end");
  return faults;
}

// ----------------------------------------------------------------------------
// Patterns
// ----------------------------------------------------------------------------

struct Frame {
  std::string inputs, strobes;
};
struct Pattern {
  int label;
  std::vector<Frame> frames;
  std::string load, unload;
};
struct Vector {
  int owner;
  std::string inputs, strobes;
};
struct Segment {
  int first_pattern;
  std::vector<Vector> vectors;
};

struct Patterns {
  std::vector<int> cells;  // scan cell -> flop element
  std::vector<Pattern> list;
  std::vector<Vector> xload;
  std::vector<Segment> segments;
  std::vector<std::string> labels;
  std::vector<int> reset_pattern;  // 1 when the pattern is a reset pattern
};

static void read_vectors(std::istream &in, std::vector<Vector> &out, int count) {
  out.resize(count);
  for (auto &v : out) {
    expect_word(in, "vec");
    in >> v.owner >> v.inputs >> v.strobes;
  }
}

static Patterns read_patterns(const char *path) {
  Patterns p;
  std::ifstream in = open_input(path);
  int count;
  expect_word(in, "cells");
  in >> count;
  p.cells.resize(count);
  for (auto &c : p.cells) in >> c;
  expect_word(in, "patterns");
  in >> count;
  p.list.resize(count);
  p.labels.resize(count);
  p.reset_pattern.resize(count);
  for (int i = 0; i < count; i++) {
    Pattern &pattern = p.list[i];
    int frames;
    expect_word(in, "pattern");
    in >> p.labels[i] >> p.reset_pattern[i] >> frames;
    pattern.label = i;
    pattern.frames.resize(frames);
    for (auto &f : pattern.frames) {
      expect_word(in, "frame");
      in >> f.inputs >> f.strobes;
    }
    expect_word(in, "load");
    in >> pattern.load;
    expect_word(in, "unload");
    in >> pattern.unload;
  }
  expect_word(in, "xload");
  in >> count;
  read_vectors(in, p.xload, count);
  expect_word(in, "segments");
  in >> count;
  p.segments.resize(count);
  for (auto &s : p.segments) {
    int vectors;
    expect_word(in, "segment");
    in >> s.first_pattern >> vectors;
    read_vectors(in, s.vectors, vectors);
  }
  expect_word(in, "end");
  return p;
}

// ----------------------------------------------------------------------------
// Good machine check
// ----------------------------------------------------------------------------

struct Mismatches {
  std::mutex lock;
  std::vector<std::string> lines;
  long count = 0;
  void add(const std::string &line) {
    std::lock_guard<std::mutex> guard(lock);
    if (lines.size() < 40) lines.push_back(line);
    count++;
  }
};

static const char *show(V v, int bit) {
  if (v.one >> bit & 1) return "1";
  if (v.zero >> bit & 1) return "0";
  return "X";
}

// ----------------------------------------------------------------------------
// Sequential simulation: one lane per fault, lane 0 the good machine
// ----------------------------------------------------------------------------

struct Injection {
  int pin;  // -1 output
  W mask;
  int stuck;
};

// Good machine values per vector, two bits a net
struct Trace {
  size_t stride = 0;
  std::vector<uint8_t> a, b;
  void resize(size_t vectors, int nets) {
    stride = ((size_t)nets + 3) / 4;
    a.assign(vectors * stride, 0);
    b.assign(vectors * stride, 0);
  }
  static void put(std::vector<uint8_t> &t, size_t base, int net, V v) {
    uint8_t code = (v.one & 1) ? 1 : ((v.zero & 1) ? 2 : 0);
    t[base + net / 4] |= (uint8_t)(code << (2 * (net % 4)));
  }
  static V get(const std::vector<uint8_t> &t, size_t base, int net) {
    int code = (t[base + net / 4] >> (2 * (net % 4))) & 3;
    return code == 1 ? V{ALL, 0} : (code == 2 ? V{0, ALL} : V{0, 0});
  }
};

struct SequentialSim {
  const Model &m;
  std::vector<V> a, b, q, latch;
  std::vector<std::vector<Injection>> inject;  // per element
  std::vector<int> injected;
  std::vector<int> gates, cone_gates, flop_list, boundary_a, boundary_b;
  const Trace *trace = nullptr;

  SequentialSim(const Model &model) : m(model) {
    a.assign(m.nets, {0, 0});
    b.assign(m.nets, {0, 0});
    q.assign(m.elements.size(), {0, 0});
    latch.assign(m.elements.size(), {0, 0});
    inject.assign(m.elements.size(), {});
    gates = m.order;
    cone_gates = m.cone_order;
    flop_list = m.flops;
  }

  void boundary(size_t vector, bool phase_b) {
    size_t base = vector * trace->stride;
    if (!phase_b) {
      for (int net : boundary_a) a[net] = Trace::get(trace->a, base, net);
    } else {
      for (int net : boundary_b) b[net] = Trace::get(trace->b, base, net);
    }
  }

  void reset_state() {
    std::fill(a.begin(), a.end(), V{0, 0});
    std::fill(b.begin(), b.end(), V{0, 0});
    std::fill(q.begin(), q.end(), V{0, 0});
    std::fill(latch.begin(), latch.end(), V{0, 0});
  }

  void clear_faults() {
    for (int e : injected) inject[e].clear();
    injected.clear();
  }

  void add_fault(const Fault &f, int lane) {
    int pin = (f.site == SITE_GATE_OUT || f.site == SITE_CG_OUT || f.site == SITE_FLOP_Q) ? -1 : f.pin;
    if (inject[f.element].empty()) injected.push_back(f.element);
    inject[f.element].push_back({pin, (W)1 << lane, f.stuck});
  }

  V input_value(int element, int pin, const std::vector<V> &values) const {
    int net = m.elements[element].in[pin];
    V v = net >= 0 ? values[net] : V{0, 0};
    for (const Injection &j : inject[element])
      if (j.pin == pin) v = force(v, j.mask, j.stuck);
    return v;
  }

  V output_value(int element, V v) const {
    for (const Injection &j : inject[element])
      if (j.pin == -1) v = force(v, j.mask, j.stuck);
    return v;
  }

  void eval_element(int i, std::vector<V> &values, bool phase_b) {
    const Element &e = m.elements[i];
    V in[8];
    int n = (int)e.in.size();
    bool faulty = !inject[i].empty();
    for (int k = 0; k < n; k++) {
      int net = e.in[k];
      if (net < 0) {
        in[k] = {0, 0};
      } else if (phase_b && !m.cone[net]) {
        in[k] = a[net];
      } else {
        in[k] = values[net];
      }
    }
    if (faulty)
      for (const Injection &j : inject[i])
        if (j.pin >= 0) in[j.pin] = force(in[j.pin], j.mask, j.stuck);
    V r;
    if (e.kind == COMB) {
      r = eval_type(m.types[e.type], in);
    } else {
      V en{0, ALL};
      for (int k = 1; k < n; k++) en = {en.one | in[k].one, en.zero & in[k].zero};
      if (!phase_b) {
        latch[i] = latch_after(in[0], en, latch[i]);
        r = gated(in[0], latch[i]);
      } else {
        r = gated(in[0], latch_after(in[0], en, latch[i]));
      }
    }
    if (faulty) r = output_value(i, r);
    values[e.out] = r;
  }

  void set_q_nets() {
    for (int f : flop_list) {
      const Element &e = m.elements[f];
      if (e.out >= 0) a[e.out] = inject[f].empty() ? q[f] : output_value(f, q[f]);
    }
  }

  // Phase A with the asynchronous controls settled
  void phase_a() {
    for (int round = 0; round < 8; round++) {
      set_q_nets();
      for (int i : gates) eval_element(i, a, false);
      bool changed = false;
      for (int f : flop_list) {
        const Element &e = m.elements[f];
        bool has_clear = e.in[e.data + 1] != -2, has_preset = e.in[e.data + 2] != -2;
        if (!has_clear && !has_preset) continue;
        V clear = has_clear ? input_value(f, e.data + 1, a) : V{0, 0};
        V preset = has_preset ? input_value(f, e.data + 2, a) : V{0, 0};
        V nq = async_controls(e, q[f], clear, preset, has_clear, has_preset);
        if (!same(nq, q[f])) {
          q[f] = nq;
          changed = true;
        }
      }
      if (!changed) return;
    }
    // Unsettled controls leave the state unknown
    for (int f : flop_list) q[f] = {0, 0};
    set_q_nets();
    for (int i : gates) eval_element(i, a, false);
  }

  void phase_b_and_capture(const std::string &inputs, size_t vector) {
    if (trace) {
      boundary(vector, true);
    } else {
      for (size_t k = 0; k < m.inputs.size(); k++) {
        int net = m.inputs[k];
        b[net] = inputs[k] == 'P' ? V{ALL, 0} : a[net];
      }
    }
    for (int i : cone_gates) eval_element(i, b, true);
    for (int f : flop_list) {
      const Element &e = m.elements[f];
      V data[8];
      for (int k = 0; k < e.data; k++) data[k] = input_value(f, k, a);
      V next = eval_type(m.types[e.type], data);
      int clock = e.in[e.data];
      V clk_a = input_value(f, e.data, a);
      V clk_b = clk_a;
      if (clock >= 0 && m.cone[clock]) {
        clk_b = b[clock];
        for (const Injection &j : inject[f])
          if (j.pin == e.data) clk_b = force(clk_b, j.mask, j.stuck);
      }
      V nq = clocked(clk_a, clk_b, e.clock_inverted, next, q[f]);
      bool has_clear = e.in[e.data + 1] != -2, has_preset = e.in[e.data + 2] != -2;
      V clear = has_clear ? input_value(f, e.data + 1, a) : V{0, 0};
      V preset = has_preset ? input_value(f, e.data + 2, a) : V{0, 0};
      q[f] = async_controls(e, nq, clear, preset, has_clear, has_preset);
    }
    // The clock gates close on the pulse
    for (int i : cone_gates) {
      const Element &e = m.elements[i];
      if (e.kind != GATE) continue;
      V clk = input_value(i, 0, b);
      if (!m.cone[e.in[0]]) clk = input_value(i, 0, a);
      V en{0, ALL};
      for (size_t k = 1; k < e.in.size(); k++) {
        V v = input_value(i, (int)k, a);
        en = {en.one | v.one, en.zero & v.zero};
      }
      latch[i] = latch_after(clk, en, latch[i]);
    }
  }

  void apply_inputs(const std::string &inputs) {
    for (size_t k = 0; k < m.inputs.size(); k++) {
      char c = inputs[k];
      a[m.inputs[k]] = vconst(c == 'P' ? '0' : c);
    }
  }

  // Lanes whose strobed outputs differ from the expected values
  W strobe(const std::string &strobes, int vector, Mismatches *check, const std::vector<std::string> *labels,
           int owner) {
    W detected = 0;
    for (size_t k = 0; k < m.outputs.size(); k++) {
      char c = strobes[k];
      if (c != 'L' && c != 'H') continue;
      V v = a[m.outputs[k]];
      W good = c == 'H' ? v.one : v.zero;
      if (check && !(good & 1)) {
        std::ostringstream line;
        line << "pattern " << (owner >= 0 ? (*labels)[owner] : std::string("-")) << " shift vector " << vector
             << " output " << m.output_names[k] << " expected " << c << " simulated " << show(v, 0);
        check->add(line.str());
      }
      detected |= c == 'H' ? v.zero : v.one;
    }
    return detected;
  }
};

// ----------------------------------------------------------------------------
// Pattern-parallel simulation of the capture frames
// ----------------------------------------------------------------------------

struct Block {
  int first, count, frames;
  std::vector<std::vector<V>> inputs;   // frame -> input values
  std::vector<std::vector<W>> pulse;    // frame -> input pulse masks
  std::vector<std::vector<V>> expect;   // frame -> output expected values
  std::vector<std::vector<W>> care;     // frame -> output care masks
  std::vector<char> has_pulse;
  std::vector<V> load;                  // per flop element
  std::vector<V> unload_expect;         // per scan cell
  std::vector<W> unload_care;
  // Good machine
  std::vector<std::vector<V>> a, b;     // frame -> net values
  std::vector<std::vector<V>> q_start, q_a, q_end;  // frame -> flop states
  std::vector<std::vector<V>> latch_in;
};

static V word_of(const std::vector<const std::string *> &strings, size_t position, const char *one, const char *zero) {
  V v{0, 0};
  for (size_t i = 0; i < strings.size(); i++) {
    char c = (*strings[i])[position];
    if (std::strchr(one, c)) v.one |= (W)1 << i;
    if (std::strchr(zero, c)) v.zero |= (W)1 << i;
  }
  return v;
}

struct CaptureSim {
  const Model &m;
  const Patterns &p;
  std::vector<int> cell_of_flop;  // element -> scan cell or -1
  std::vector<V> init_state;      // non-scan flops after a load

  std::vector<V> init_latch;      // clock gate latches after a load

  CaptureSim(const Model &model, const Patterns &patterns, const std::vector<V> &init, const std::vector<V> &latch)
      : m(model), p(patterns), init_state(init), init_latch(latch) {
    cell_of_flop.assign(m.elements.size(), -1);
    for (size_t c = 0; c < p.cells.size(); c++) cell_of_flop[p.cells[c]] = (int)c;
  }

  Block make_block(int first, int count) const {
    Block k;
    k.first = first;
    k.count = count;
    k.frames = (int)p.list[first].frames.size();
    size_t ni = m.inputs.size(), no = m.outputs.size();
    k.inputs.assign(k.frames, std::vector<V>(ni));
    k.pulse.assign(k.frames, std::vector<W>(ni));
    k.expect.assign(k.frames, std::vector<V>(no));
    k.care.assign(k.frames, std::vector<W>(no));
    k.has_pulse.assign(k.frames, 0);
    for (int f = 0; f < k.frames; f++) {
      std::vector<const std::string *> in, st;
      for (int i = 0; i < count; i++) {
        in.push_back(&p.list[first + i].frames[f].inputs);
        st.push_back(&p.list[first + i].frames[f].strobes);
      }
      for (size_t x = 0; x < ni; x++) {
        k.inputs[f][x] = word_of(in, x, "1", "0P");
        k.pulse[f][x] = word_of(in, x, "P", "").one;
        if (k.pulse[f][x]) k.has_pulse[f] = 1;
      }
      for (size_t x = 0; x < no; x++) {
        k.expect[f][x] = word_of(st, x, "H", "L");
        k.care[f][x] = k.expect[f][x].one | k.expect[f][x].zero;
      }
    }
    k.load.assign(m.elements.size(), {0, 0});
    for (int e : m.flops) k.load[e] = init_state[e];
    std::vector<const std::string *> loads, unloads;
    for (int i = 0; i < count; i++) {
      loads.push_back(&p.list[first + i].load);
      unloads.push_back(&p.list[first + i].unload);
    }
    k.unload_expect.resize(p.cells.size());
    k.unload_care.resize(p.cells.size());
    for (size_t c = 0; c < p.cells.size(); c++) {
      k.load[p.cells[c]] = word_of(loads, c, "1", "0");
      k.unload_expect[c] = word_of(unloads, c, "H", "L");
      k.unload_care[c] = k.unload_expect[c].one | k.unload_expect[c].zero;
    }
    return k;
  }

  void good(Block &k) const {
    size_t ne = m.elements.size();
    k.a.assign(k.frames, std::vector<V>(m.nets, V{0, 0}));
    k.b.assign(k.frames, std::vector<V>());
    k.q_start.assign(k.frames, {});
    k.q_a.assign(k.frames, {});
    k.q_end.assign(k.frames, {});
    k.latch_in.assign(k.frames, {});
    std::vector<V> q = k.load, latch = init_latch;
    latch.resize(ne, V{0, 0});
    for (int f = 0; f < k.frames; f++) {
      std::vector<V> &a = k.a[f];
      k.q_start[f] = q;
      k.latch_in[f] = latch;
      for (size_t x = 0; x < m.inputs.size(); x++) a[m.inputs[x]] = k.inputs[f][x];
      for (int round = 0;; round++) {
        for (int e : m.flops)
          if (m.elements[e].out >= 0) a[m.elements[e].out] = q[e];
        for (int i : m.order) eval_a(i, a, latch, nullptr);
        bool changed = false;
        for (int e : m.flops) {
          V nq = async_of(e, q[e], a, nullptr);
          if (!same(nq, q[e])) {
            q[e] = nq;
            changed = true;
          }
        }
        if (!changed) break;
        if (round == 8) fail("asynchronous controls do not settle in the good machine");
      }
      k.q_a[f] = q;
      std::vector<V> latch_a = latch;
      for (int i : m.order)
        if (m.elements[i].kind == GATE) latch_a[i] = latch_after(gate_clock(i, a), gate_enable(i, a), latch[i]);
      if (k.has_pulse[f]) {
        std::vector<V> &b = k.b[f];
        b = a;
        for (size_t x = 0; x < m.inputs.size(); x++) {
          int net = m.inputs[x];
          W pulse = k.pulse[f][x];
          b[net] = {a[net].one | pulse, a[net].zero & ~pulse};
        }
        for (int i : m.cone_order) eval_b(i, a, b, latch, nullptr);
        for (int e : m.flops) q[e] = capture_of(e, q[e], a, b, nullptr);
        for (int i : m.order)
          if (m.elements[i].kind == GATE) {
            int clock = m.elements[i].in[0];
            V clk = clock >= 0 && m.cone[clock] ? b[clock] : gate_clock(i, a);
            latch_a[i] = latch_after(clk, gate_enable(i, a), latch_a[i]);
          }
      }
      latch = latch_a;
      k.q_end[f] = q;
    }
  }

  V gate_clock(int i, const std::vector<V> &a) const {
    int net = m.elements[i].in[0];
    return net >= 0 ? a[net] : V{0, 0};
  }

  V gate_enable(int i, const std::vector<V> &a) const {
    V en{0, ALL};
    const Element &e = m.elements[i];
    for (size_t k = 1; k < e.in.size(); k++) {
      V v = e.in[k] >= 0 ? a[e.in[k]] : V{0, 0};
      en = {en.one | v.one, en.zero & v.zero};
    }
    return en;
  }

  // Element evaluation with an optional override of values (faulty machine)
  template <typename Get, typename GetA>
  V eval_with(int i, Get get, V latch_held, bool phase_b, GetA get_a, const Fault *fault) const {
    const Element &e = m.elements[i];
    V in[8];
    int n = (int)e.in.size();
    for (int k = 0; k < n; k++) in[k] = get(e.in[k]);
    if (fault && fault->element == i && (fault->site == SITE_GATE_IN || fault->site == SITE_CG_IN))
      in[fault->pin] = force(in[fault->pin], ALL, fault->stuck);
    V r;
    if (e.kind == COMB) {
      r = eval_type(m.types[e.type], in);
    } else {
      V en{0, ALL};
      for (int k = 1; k < n; k++) en = {en.one | in[k].one, en.zero & in[k].zero};
      if (!phase_b) {
        r = gated(in[0], latch_after(in[0], en, latch_held));
      } else {
        V clk_a = get_a(e.in[0]);
        if (fault && fault->element == i && fault->site == SITE_CG_IN && fault->pin == 0)
          clk_a = force(clk_a, ALL, fault->stuck);
        V l = latch_after(clk_a, en, latch_held);
        r = gated(in[0], latch_after(in[0], en, l));
      }
    }
    if (fault && fault->element == i && (fault->site == SITE_GATE_OUT || fault->site == SITE_CG_OUT))
      r = force(r, ALL, fault->stuck);
    return r;
  }

  void eval_a(int i, std::vector<V> &a, const std::vector<V> &latch, const Fault *fault) const {
    auto get = [&](int net) { return net >= 0 ? a[net] : V{0, 0}; };
    a[m.elements[i].out] = eval_with(i, get, latch[i], false, get, fault);
  }

  void eval_b(int i, const std::vector<V> &a, std::vector<V> &b, const std::vector<V> &latch,
              const Fault *fault) const {
    auto get = [&](int net) { return net < 0 ? V{0, 0} : (m.cone[net] ? b[net] : a[net]); };
    auto get_a = [&](int net) { return net >= 0 ? a[net] : V{0, 0}; };
    b[m.elements[i].out] = eval_with(i, get, latch[i], true, get_a, fault);
  }

  template <typename Get>
  V flop_pin(int e, int pin, Get get, const Fault *fault) const {
    int net = m.elements[e].in[pin];
    V v = net >= 0 ? get(net) : V{0, 0};
    if (fault && fault->element == e && fault->site == SITE_FLOP_IN && fault->pin == pin)
      v = force(v, ALL, fault->stuck);
    return v;
  }

  V async_of(int e, V q, const std::vector<V> &a, const Fault *fault) const {
    auto get = [&](int net) { return a[net]; };
    return async_get(e, q, get, fault);
  }

  template <typename Get>
  V async_get(int e, V q, Get get, const Fault *fault) const {
    const Element &el = m.elements[e];
    bool has_clear = el.in[el.data + 1] != -2, has_preset = el.in[el.data + 2] != -2;
    if (!has_clear && !has_preset) return q;
    V clear = has_clear ? flop_pin(e, el.data + 1, get, fault) : V{0, 0};
    V preset = has_preset ? flop_pin(e, el.data + 2, get, fault) : V{0, 0};
    return async_controls(el, q, clear, preset, has_clear, has_preset);
  }

  V capture_of(int e, V q, const std::vector<V> &a, const std::vector<V> &b, const Fault *fault) const {
    auto get_a = [&](int net) { return a[net]; };
    auto get_b = [&](int net) { return m.cone[net] ? b[net] : a[net]; };
    return capture_get(e, q, get_a, get_b, fault);
  }

  template <typename GetA, typename GetB>
  V capture_get(int e, V q, GetA get_a, GetB get_b, const Fault *fault) const {
    const Element &el = m.elements[e];
    V data[8];
    for (int k = 0; k < el.data; k++) data[k] = flop_pin(e, k, get_a, fault);
    V next = eval_type(m.types[el.type], data);
    V clk_a = flop_pin(e, el.data, get_a, fault);
    V clk_b = flop_pin(e, el.data, get_b, fault);
    V nq = clocked(clk_a, clk_b, el.clock_inverted, next, q);
    return async_get(e, nq, get_a, fault);
  }

  void check(const Block &k, Mismatches &mismatches) const {
    for (int f = 0; f < k.frames; f++)
      for (size_t x = 0; x < m.outputs.size(); x++) {
        V v = k.a[f][m.outputs[x]];
        V e = k.expect[f][x];
        W bad = (e.one & ~v.one) | (e.zero & ~v.zero);
        for (int bit = 0; bit < k.count && bad; bit++)
          if (bad >> bit & 1) {
            std::ostringstream line;
            line << "pattern " << p.labels[k.first + bit] << " output " << m.output_names[x] << " expected "
                 << (e.one >> bit & 1 ? "H" : "L") << " simulated " << show(v, bit);
            mismatches.add(line.str());
          }
      }
    const std::vector<V> &q = k.q_end[k.frames - 1];
    for (size_t c = 0; c < p.cells.size(); c++) {
      V v = q[p.cells[c]];
      V e = k.unload_expect[c];
      W bad = (e.one & ~v.one) | (e.zero & ~v.zero);
      for (int bit = 0; bit < k.count && bad; bit++)
        if (bad >> bit & 1) {
          std::ostringstream line;
          line << "pattern " << p.labels[k.first + bit] << " unload of scan cell " << c << " expected "
               << (e.one >> bit & 1 ? "H" : "L") << " simulated " << show(v, bit);
          mismatches.add(line.str());
        }
    }
  }
};

// Event-driven faulty machine over a block, one fault at a time
struct FaultyRun {
  const Model &m;
  const CaptureSim &sim;
  std::vector<V> fa, fb;
  std::vector<uint32_t> stamp_a, stamp_b, queued, flop_mark;
  std::vector<int> flop_list, touched_a;
  std::vector<std::vector<int>> bucket;
  // Flops whose faulty state differs from the good one: now and after the frame
  std::vector<uint32_t> cur_mark, next_mark;
  std::vector<V> cur_value, next_value;
  std::vector<int> cur_list, next_list;
  uint32_t epoch_a = 0, epoch_b = 0, epoch_q = 0, epoch_f = 0, epoch_s = 0, cur_epoch = 0, next_epoch = 0;

  FaultyRun(const Model &model, const CaptureSim &s) : m(model), sim(s) {
    fa.assign(m.nets, {0, 0});
    fb.assign(m.nets, {0, 0});
    stamp_a.assign(m.nets, 0);
    stamp_b.assign(m.nets, 0);
    queued.assign(m.elements.size(), 0);
    flop_mark.assign(m.elements.size(), 0);
    cur_mark.assign(m.elements.size(), 0);
    next_mark.assign(m.elements.size(), 0);
    cur_value.assign(m.elements.size(), {0, 0});
    next_value.assign(m.elements.size(), {0, 0});
    bucket.assign(m.levels + 1, {});
  }

  void touch_flop(int e) {
    if (flop_mark[e] != epoch_f) {
      flop_mark[e] = epoch_f;
      flop_list.push_back(e);
    }
  }

  void schedule(int i) {
    if (queued[i] != epoch_q) {
      queued[i] = epoch_q;
      bucket[m.elements[i].level].push_back(i);
    }
  }

  void set_a(int net, V v, const std::vector<V> &good) {
    if (net < 0) return;
    V old = stamp_a[net] == epoch_a ? fa[net] : good[net];
    if (same(old, v)) return;
    if (stamp_a[net] != epoch_a) touched_a.push_back(net);
    stamp_a[net] = epoch_a;
    fa[net] = v;
    for (int j : m.fanout[net]) schedule(j);
    for (int j : m.flop_fanout[net]) touch_flop(j);
  }

  V state_of(const Block &k, int f, int e) const {
    return cur_mark[e] == cur_epoch ? cur_value[e] : k.q_start[f][e];
  }

  void keep_state(const Block &k, int f, int e, V v) {
    if (same(v, k.q_end[f][e])) return;
    next_mark[e] = next_epoch;
    next_value[e] = v;
    next_list.push_back(e);
  }

  // Detected pattern bits of one fault over the block
  W run(const Block &k, const Fault &fault) {
    cur_epoch = ++epoch_s;
    cur_list.clear();
    W detected = 0;
    bool q_fault = fault.site == SITE_FLOP_Q;
    V stuck = vconst(fault.stuck ? '1' : '0');
    bool gate_site = fault.site <= SITE_CG_OUT;
    for (int f = 0; f < k.frames; f++) {
      const std::vector<V> &good = k.a[f];
      epoch_a++;
      epoch_f++;
      epoch_q++;
      touched_a.clear();
      flop_list.clear();
      auto get_a = [&](int net) { return net < 0 ? V{0, 0} : (stamp_a[net] == epoch_a ? fa[net] : good[net]); };

      // Seeds: the fault site and the flops whose state differs
      if (gate_site && m.elements[fault.element].out >= 0) schedule(fault.element);
      if (!gate_site) touch_flop(fault.element);
      for (int e : cur_list) touch_flop(e);

      // Phase A with asynchronous controls settled
      for (int round = 0; round < 9; round++) {
        bool changed = false;
        for (size_t n = 0; n < flop_list.size(); n++) {
          int e = flop_list[n];
          const Element &el = m.elements[e];
          if (el.out < 0) continue;
          V shown = q_fault && fault.element == e ? stuck : sim.async_get(e, state_of(k, f, e), get_a, &fault);
          if (!same(get_a(el.out), shown)) {
            set_a(el.out, shown, good);
            changed = true;
          }
        }
        for (int level = 0; level <= m.levels; level++) {
          std::vector<int> &list = bucket[level];
          for (size_t n = 0; n < list.size(); n++) {
            int i = list[n];
            set_a(m.elements[i].out, sim.eval_with(i, get_a, k.latch_in[f][i], false, get_a, &fault), good);
          }
          list.clear();
        }
        epoch_q++;
        if (round > 0 && !changed) break;
      }

      // Strobes
      for (size_t x = 0; x < m.outputs.size(); x++) {
        int net = m.outputs[x];
        if (stamp_a[net] != epoch_a || !k.care[f][x]) continue;
        V g = good[net], v = fa[net];
        detected |= ((g.one & v.zero) | (g.zero & v.one)) & k.care[f][x];
      }

      // Phase B on the clock cone
      const std::vector<V> &good_b = k.has_pulse[f] ? k.b[f] : good;
      epoch_b++;
      auto get_b = [&](int net) {
        if (net < 0) return V{0, 0};
        if (m.cone[net]) return stamp_b[net] == epoch_b ? fb[net] : good_b[net];
        return stamp_a[net] == epoch_a ? fa[net] : good[net];
      };
      if (k.has_pulse[f]) {
        for (int net : touched_a)
          for (int j : m.fanout[net])
            if (m.elements[j].out >= 0 && m.cone[m.elements[j].out]) schedule(j);
        if (gate_site && m.elements[fault.element].out >= 0 && m.cone[m.elements[fault.element].out])
          schedule(fault.element);
        for (int level = 0; level <= m.levels; level++) {
          std::vector<int> &list = bucket[level];
          for (size_t n = 0; n < list.size(); n++) {
            int i = list[n];
            int out = m.elements[i].out;
            V r = sim.eval_with(i, get_b, k.latch_in[f][i], true, get_a, &fault);
            if (same(get_b(out), r)) continue;
            stamp_b[out] = epoch_b;
            fb[out] = r;
            for (int j : m.fanout[out])
              if (m.elements[j].out >= 0 && m.cone[m.elements[j].out]) schedule(j);
            for (int j : m.flop_fanout[out]) touch_flop(j);
          }
          list.clear();
        }
        epoch_q++;
      }

      // Capture, or the settled state without a pulse
      next_epoch = ++epoch_s;
      next_list.clear();
      for (int e : flop_list) {
        V qa = sim.async_get(e, state_of(k, f, e), get_a, &fault);
        keep_state(k, f, e, k.has_pulse[f] ? sim.capture_get(e, qa, get_a, get_b, &fault) : qa);
      }
      std::swap(cur_mark, next_mark);
      std::swap(cur_value, next_value);
      std::swap(cur_list, next_list);
      cur_epoch = next_epoch;
    }

    // Unload
    const std::vector<V> &q_end = k.q_end[k.frames - 1];
    for (int e : cur_list) {
      int c = sim.cell_of_flop[e];
      if (c < 0 || (q_fault && e == fault.element)) continue;
      V g = q_end[e], v = cur_value[e];
      detected |= ((g.one & v.zero) | (g.zero & v.one)) & k.unload_care[c];
    }
    if (q_fault) {
      int c = sim.cell_of_flop[fault.element];
      if (c >= 0) {
        V g = q_end[fault.element];
        detected |= (fault.stuck ? g.zero : g.one) & k.unload_care[c];
      }
    }
    return detected & (k.count == 64 ? ALL : (((W)1 << k.count) - 1));
  }
};

// ----------------------------------------------------------------------------
// Drivers
// ----------------------------------------------------------------------------

static double seconds_since(std::chrono::steady_clock::time_point start) {
  return std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
}

static bool has_pulse(const std::string &inputs) { return inputs.find('P') != std::string::npos; }

// Good machine over vectors from an unknown state; returns the final flop states
static std::vector<V> run_good(const Model &m, const std::vector<Vector> &vectors, Mismatches *check,
                               const std::vector<std::string> &labels, std::vector<V> *latch = nullptr,
                               Trace *trace = nullptr, std::vector<char> *enabled = nullptr) {
  SequentialSim sim(m);
  if (trace) trace->resize(vectors.size(), m.nets);
  if (enabled) enabled->assign(m.elements.size(), 1);
  for (size_t n = 0; n < vectors.size(); n++) {
    const Vector &v = vectors[n];
    sim.apply_inputs(v.inputs);
    sim.phase_a();
    sim.strobe(v.strobes, (int)n, check, &labels, v.owner);
    if (trace)
      for (int net = 0; net < m.nets; net++) Trace::put(trace->a, n * trace->stride, net, sim.a[net]);
    if (!has_pulse(v.inputs)) continue;
    // Every register and clock gate must see its scan or test enable high on a pulse
    if (enabled)
      for (size_t e = 0; e < m.elements.size(); e++) {
        const Element &el = m.elements[e];
        if (el.kind == FLOP) {
          int net = el.enable_pin >= 0 ? el.in[el.enable_pin] : -1;
          if (net < 0 || !(sim.a[net].one & 1)) (*enabled)[e] = 0;
        } else if (el.kind == GATE) {
          bool high = false;
          for (size_t k = 1; k < el.in.size(); k++)
            if (el.tests >> k & 1 && el.in[k] >= 0 && (sim.a[el.in[k]].one & 1)) high = true;
          if (!high) (*enabled)[e] = 0;
        }
      }
    sim.phase_b_and_capture(v.inputs, n);
    if (trace)
      for (int net = 0; net < m.nets; net++)
        if (m.cone[net]) Trace::put(trace->b, n * trace->stride, net, sim.b[net]);
  }
  if (latch) *latch = sim.latch;
  return sim.q;
}

static std::mutex progress_lock;

struct SegmentResult {
  long groups = 0, faults = 0, simulated = 0;
  double seconds = 0;
};

// Elements a group of faults can disturb and that the shift reads
struct Closure {
  std::vector<int> gates, cone_gates, flops, boundary_a, boundary_b;
};

static Closure group_closure(const Model &m, const std::vector<Fault> &faults, const std::vector<int> &group,
                             const std::vector<char> &in_shift, const std::vector<char> &enabled) {
  size_t ne = m.elements.size();
  std::vector<char> member(ne, 0), net_in(m.nets, 0), enable_fault(ne, 0);
  std::vector<int> stack;
  auto add = [&](int e) {
    if (member[e]) return;
    member[e] = 1;
    int out = m.elements[e].out;
    if (out >= 0 && !net_in[out]) {
      net_in[out] = 1;
      stack.push_back(out);
    }
  };
  for (int f : group) {
    const Fault &fault = faults[f];
    add(fault.element);
    const Element &e = m.elements[fault.element];
    if (fault.site == SITE_FLOP_IN && fault.pin == e.enable_pin) enable_fault[fault.element] = 1;
    if (fault.site == SITE_CG_IN && (e.tests >> fault.pin & 1)) enable_fault[fault.element] = 1;
  }
  // An enable that stays high in every lane makes the functional pins unread
  auto enabled_elsewhere = [&](int e) {
    if (!enabled[e] || enable_fault[e]) return false;
    const Element &el = m.elements[e];
    if (el.kind == FLOP) return el.enable_pin >= 0 && el.in[el.enable_pin] >= 0 && !net_in[el.in[el.enable_pin]];
    for (size_t k = 1; k < el.in.size(); k++)
      if ((el.tests >> k & 1) && el.in[k] >= 0 && net_in[el.in[k]]) return false;
    return el.tests != 0;
  };
  auto reached = [&](int e, int net) {
    const Element &el = m.elements[e];
    bool other = false;
    for (size_t k = 0; k < el.in.size(); k++)
      if (el.in[k] == net && !(el.functional >> k & 1)) other = true;
    return other || !enabled_elsewhere(e);
  };
  for (bool grew = true; grew;) {
    grew = false;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      for (int j : m.fanout[net])
        if (!member[j] && (m.elements[j].kind == COMB || reached(j, net))) add(j);
      for (int j : m.flop_fanout[net])
        if (!member[j] && reached(j, net)) add(j);
    }
    // Late enables: a register or clock gate whose enable joined the closure
    for (size_t e = 0; e < ne; e++) {
      const Element &el = m.elements[e];
      if (member[e] || el.kind == COMB) continue;
      bool touched = false;
      for (int net : el.in)
        if (net >= 0 && net_in[net]) touched = true;
      if (touched && !enabled_elsewhere((int)e)) {
        add((int)e);
        grew = true;
      }
    }
  }

  // What the shift reads: its cone, and the functional inputs of disturbed enables
  std::vector<char> useful(in_shift);
  std::vector<int> back;
  for (size_t e = 0; e < ne; e++) {
    if (!member[e] || m.elements[e].kind == COMB) continue;
    if (!enabled_elsewhere((int)e))
      for (size_t k = 0; k < m.elements[e].in.size(); k++)
        if (m.elements[e].functional >> k & 1 && m.elements[e].in[k] >= 0) back.push_back(m.elements[e].in[k]);
  }
  std::vector<char> seen(m.nets, 0);
  std::vector<int> driver(m.nets, -1);
  for (size_t e = 0; e < ne; e++)
    if (m.elements[e].out >= 0) driver[m.elements[e].out] = (int)e;
  while (!back.empty()) {
    int net = back.back();
    back.pop_back();
    if (seen[net]) continue;
    seen[net] = 1;
    int d = driver[net];
    if (d < 0 || m.elements[d].kind == FLOP) continue;
    useful[d] = 1;
    for (int in : m.elements[d].in)
      if (in >= 0 && !seen[in]) back.push_back(in);
  }

  Closure c;
  std::vector<char> produced(m.nets, 0);
  for (int i : m.order)
    if (member[i] && useful[i]) {
      c.gates.push_back(i);
      produced[m.elements[i].out] = 1;
    }
  for (int i : m.cone_order)
    if (member[i] && useful[i]) c.cone_gates.push_back(i);
  for (int f : m.flops)
    if (member[f]) {
      c.flops.push_back(f);
      if (m.elements[f].out >= 0) produced[m.elements[f].out] = 1;
    }
  std::vector<char> listed(m.nets, 0);
  auto need = [&](int net) {
    if (net >= 0 && !produced[net] && !listed[net]) {
      listed[net] = 1;
      c.boundary_a.push_back(net);
      if (m.cone[net]) c.boundary_b.push_back(net);
    }
  };
  for (int i : c.gates)
    for (int net : m.elements[i].in) need(net);
  for (int f : c.flops)
    for (int net : m.elements[f].in) need(net);
  for (int net : m.outputs) need(net);
  return c;
}

// Registers and clock gates after a fault that holds their clock constant
struct ClockStop {
  std::vector<int> flops, gates;
};

// Faults 63 at a time beside the good machine in lane 0, each group over its own closure
// With split, a fault on a register's own pins takes two lanes that start the register at 0 and at 1,
// and counts only when both lanes see it: the rest of the state stays unknown, so the credit holds
// whatever the register powered up to.
static void run_segment(const Model &m, const Segment &segment, const Trace &trace, const std::vector<char> &enabled,
                        std::vector<Fault> &faults, const std::vector<char> &in_shift,
                        const std::vector<int> &order_key, int engine, int threads, SegmentResult &result,
                        bool split = false, const std::vector<ClockStop> *stopped = nullptr) {
  auto stops_clocks = [&](size_t i) { return stopped && !(*stopped)[i].flops.empty(); };
  auto start = std::chrono::steady_clock::now();
  std::vector<int> chosen;
  for (size_t i = 0; i < faults.size(); i++)
    if (!faults[i].result && faults[i].seq &&
        (!split || faults[i].site == SITE_FLOP_IN || faults[i].site == SITE_FLOP_Q || stops_clocks(i)))
      chosen.push_back((int)i);
  std::stable_sort(chosen.begin(), chosen.end(), [&](int x, int y) {
    if (faults[x].seq != faults[y].seq) return faults[x].seq < faults[y].seq;
    return order_key[x] < order_key[y];
  });
  size_t per_group = split ? 31 : 63;
  std::vector<std::vector<int>> groups;
  for (size_t i = 0; i < chosen.size(); i += per_group)
    groups.push_back(
        std::vector<int>(chosen.begin() + i, chosen.begin() + std::min(chosen.size(), i + per_group)));
  std::atomic<size_t> next(0);
  std::atomic<long> simulated(0);
  auto worker = [&]() {
    SequentialSim sim(m);
    sim.trace = &trace;
    for (;;) {
      size_t g = next++;
      if (g >= groups.size()) break;
      const std::vector<int> &group = groups[g];
      Closure c = group_closure(m, faults, group, in_shift, enabled);
      sim.gates = c.gates;
      sim.cone_gates = c.cone_gates;
      sim.flop_list = c.flops;
      sim.boundary_a = c.boundary_a;
      sim.boundary_b = c.boundary_b;
      simulated += (long)(c.gates.size() + c.flops.size());
      if (g % 50 == 0) {
        std::lock_guard<std::mutex> guard(progress_lock);
        std::fprintf(stderr, "segment engine %d group %zu of %zu: %zu gates, %zu registers, %.1f s\n", engine, g,
                     groups.size(), c.gates.size(), c.flops.size(), seconds_since(start));
      }
      sim.reset_state();
      sim.clear_faults();
      int lanes = split ? 2 : 1;
      W all = 0;
      for (size_t k = 0; k < group.size(); k++)
        for (int copy = 0; copy < lanes; copy++) {
          int lane = (int)k * lanes + copy + 1;
          sim.add_fault(faults[group[k]], lane);
          all |= (W)1 << lane;
          if (split && stops_clocks(group[k])) {
            for (int flop : (*stopped)[group[k]].flops) {
              V &q = sim.q[flop];
              if (copy) q.one |= (W)1 << lane;
              else q.zero |= (W)1 << lane;
            }
            for (int gate : (*stopped)[group[k]].gates) sim.latch[gate].zero |= (W)1 << lane;
          } else if (split) {
            V &q = sim.q[faults[group[k]].element];
            if (copy) q.one |= (W)1 << lane;
            else q.zero |= (W)1 << lane;
          }
        }
      W done = 0;
      std::vector<int> first(group.size() * lanes, -1);
      for (size_t n = 0; n < segment.vectors.size() && done != all; n++) {
        const Vector &v = segment.vectors[n];
        sim.boundary(n, false);
        sim.phase_a();
        if (v.owner >= 0) {
          W hit = sim.strobe(v.strobes, (int)n, nullptr, nullptr, v.owner) & all & ~done;
          for (size_t lane = 0; lane < first.size(); lane++)
            if (hit >> (lane + 1) & 1) first[lane] = v.owner;
          done |= hit;
        }
        if (has_pulse(v.inputs)) sim.phase_b_and_capture(v.inputs, n);
      }
      for (size_t k = 0; k < group.size(); k++) {
        int pattern = -1;
        bool seen = true;
        for (int copy = 0; copy < lanes; copy++) {
          int owner = first[k * lanes + copy];
          if (owner < 0) seen = false;
          pattern = std::max(pattern, owner);
        }
        if (seen) {
          Fault &f = faults[group[k]];
          f.result = engine;
          f.pattern = pattern;
        }
      }
    }
  };
  std::vector<std::thread> pool;
  for (int t = 0; t < threads; t++) pool.emplace_back(worker);
  for (auto &t : pool) t.join();
  result.groups += (long)groups.size();
  result.faults += (long)chosen.size();
  result.simulated += simulated;
  result.seconds += seconds_since(start);
}

// Pins through which a clock mux or another gate of several inputs in the clock cone passes that input
// alone in the chain test: every input off the clock cone holds one known value over the whole segment,
// and with those values the output follows or inverts the pin whatever the other clock inputs do.
static std::vector<unsigned> passing_pins(const Model &m, const Segment &segment, const Trace &trace) {
  std::vector<unsigned> pass(m.elements.size(), 0);
  for (int e : m.cone_order) {
    const Element &el = m.elements[e];
    int n = (int)el.in.size();
    if (el.kind != COMB || n < 2 || n > 6) continue;
    int fixed_mask = 0, fixed_value = 0;
    bool known = true;
    for (int k = 0; k < n && known; k++) {
      int net = el.in[k];
      if (net >= 0 && m.cone[net]) continue;
      int value = -1;
      for (size_t v = 0; v < segment.vectors.size() && known; v++) {
        V x = net < 0 ? V{0, 0} : Trace::get(trace.a, v * trace.stride, net);
        int bit = (x.one & 1) ? 1 : ((x.zero & 1) ? 0 : -1);
        if (bit < 0 || (value >= 0 && bit != value)) known = false;
        value = bit;
      }
      fixed_mask |= 1 << k;
      if (value == 1) fixed_value |= 1 << k;
    }
    if (!known) continue;
    for (int k = 0; k < n; k++) {
      if (fixed_mask >> k & 1) continue;
      bool follows = true, inverts = true;
      for (int combo = 0; combo < (1 << n); combo++) {
        if ((combo & fixed_mask) != fixed_value) continue;
        V in[8];
        for (int j = 0; j < n; j++) in[j] = (combo >> j & 1) ? V{ALL, 0} : V{0, ALL};
        int out = (eval_type(m.types[el.type], in).one & 1) ? 1 : 0;
        int bit = combo >> k & 1;
        if (out != bit) follows = false;
        if (out == bit) inverts = false;
      }
      if (follows || inverts) pass[e] |= 1u << k;
    }
  }
  return pass;
}

// Registers whose clock a fault holds constant: a stuck buffer or inverter of the clock cone, or a clock
// gate's clock pin or output, and every buffer, inverter and clock gate clock pin after it. Such a register
// keeps its power-up value through the chain test, so its chain's scan output then repeats the value of the
// last stopped register, whatever the others hold. A clock mux or any other gate of several inputs ends the
// walk, unless it passes that input alone in the chain test (passing_pins), and the registers after it keep
// an unknown start. A clock gate on the walk holds its latch while
// its clock stays high, so its output is constant at either latch value, and its latch starts at 0.
static std::vector<ClockStop> stopped_registers(const Model &m, const std::vector<Fault> &faults,
                                               const std::vector<unsigned> &passing) {
  std::vector<ClockStop> stopped(faults.size());
  auto passes = [&](int e, int net) {
    const Element &el = m.elements[e];
    if (el.out < 0 || !m.cone[el.out]) return false;
    if (el.kind == GATE) return el.in[0] == net;
    if (el.in.size() == 1) return true;
    int pin = -1;
    for (size_t k = 0; k < el.in.size(); k++)
      if (el.in[k] == net) {
        if (pin >= 0) return false;
        pin = (int)k;
      }
    return pin >= 0 && (passing[e] >> pin & 1);
  };
  std::vector<int> mark(m.nets, -1);
  for (size_t i = 0; i < faults.size(); i++) {
    const Fault &f = faults[i];
    const Element &el = m.elements[f.element];
    bool site = (f.site == SITE_GATE_IN || f.site == SITE_GATE_OUT) ? (el.kind == COMB && el.in.size() == 1)
              : (f.site == SITE_CG_OUT || (f.site == SITE_CG_IN && f.pin == 0));
    if (!site || el.out < 0 || !m.cone[el.out]) continue;
    std::vector<int> stack{el.out};
    mark[el.out] = (int)i;
    while (!stack.empty()) {
      int net = stack.back();
      stack.pop_back();
      for (int j : m.fanout[net])
        if (passes(j, net) && mark[m.elements[j].out] != (int)i) {
          mark[m.elements[j].out] = (int)i;
          stack.push_back(m.elements[j].out);
          if (m.elements[j].kind == GATE) stopped[i].gates.push_back(j);
        }
      for (int j : m.flop_fanout[net])
        if (m.elements[j].in[m.elements[j].data] == net) stopped[i].flops.push_back(j);
    }
    if (el.kind == GATE) stopped[i].gates.push_back(f.element);
    std::vector<int> &flops = stopped[i].flops;
    std::sort(flops.begin(), flops.end());
    flops.erase(std::unique(flops.begin(), flops.end()), flops.end());
  }
  return stopped;
}

// First scan cell downstream of each fault, to group neighbours together
static std::vector<int> locality(const Model &m, const Patterns &p, const std::vector<Fault> &faults) {
  std::vector<int> cell(m.elements.size(), -1);
  for (size_t c = 0; c < p.cells.size(); c++) cell[p.cells[c]] = (int)c;
  std::vector<int> key(faults.size(), INT32_MAX);
  std::vector<int> seen(m.nets, -1);
  for (size_t i = 0; i < faults.size(); i++) {
    if (!faults[i].seq) continue;
    int e = faults[i].element;
    if (cell[e] >= 0) {
      key[i] = cell[e];
      continue;
    }
    std::vector<int> queue;
    if (m.elements[e].out >= 0) queue.push_back(m.elements[e].out);
    for (size_t h = 0; h < queue.size() && h < 4000 && key[i] == INT32_MAX; h++) {
      int net = queue[h];
      for (int f : m.flop_fanout[net])
        if (cell[f] >= 0) key[i] = std::min(key[i], cell[f]);
      for (int j : m.fanout[net]) {
        int out = m.elements[j].out;
        if (out >= 0 && seen[out] != (int)i) {
          seen[out] = (int)i;
          queue.push_back(out);
        }
      }
    }
  }
  return key;
}

int main(int argc, char **argv) {
  if (argc != 6) {
    std::fprintf(stderr, "usage: faultsim MODEL FAULTS PATTERNS RESULTS THREADS\n");
    return 2;
  }
  auto start = std::chrono::steady_clock::now();
  int threads = std::max(1, std::atoi(argv[5]));
  Model m = read_model(argv[1]);
  prepare(m);
  std::vector<Fault> faults = read_faults(argv[2]);
  Patterns p = read_patterns(argv[3]);
  std::vector<int> shift_gates;
  {
    std::ifstream in = open_input(argv[1]);
    std::string word;
    while (in >> word && word != "end") {
    }
    expect_word(in, "shift");
    int count;
    in >> count;
    shift_gates.resize(count);
    for (auto &g : shift_gates) in >> g;
  }
  for (auto &f : faults)
    if (f.element < 0 || f.element >= (int)m.elements.size()) fail("fault on an unknown element");
  std::ofstream out(argv[4]);
  if (!out) fail(std::string("cannot write ") + argv[4]);
  out << "levels " << m.levels << "\n";
  int cone_nets = 0;
  for (char c : m.cone) cone_nets += c;
  out << "clock_cone_nets " << cone_nets << " clock_cone_gates " << m.cone_order.size() << "\n";

  // Non-scan flops after a load, from an unknown state
  Mismatches mismatches;
  std::vector<V> load_latch;
  std::vector<V> after_load = run_good(m, p.xload, nullptr, p.labels, &load_latch);
  for (size_t i = 0; i < m.elements.size(); i++)
    if (m.elements[i].kind == GATE) out << "latch " << i << " " << show(load_latch[i], 0) << "\n";
  std::vector<V> init(m.elements.size(), V{0, 0});
  for (int e : m.flops) init[e] = after_load[e];
  int known = 0;
  std::vector<char> is_cell(m.elements.size(), 0);
  for (int c : p.cells) is_cell[c] = 1;
  for (int e : m.flops)
    if (!is_cell[e] && (init[e].one & 1 || init[e].zero & 1)) known++;
  out << "nonscan_known_after_load " << known << "\n";

  // Good machine against every expected value of the file
  auto check_start = std::chrono::steady_clock::now();
  std::vector<Trace> traces(p.segments.size());
  std::vector<std::vector<char>> enabled(p.segments.size());
  for (size_t s = 0; s < p.segments.size(); s++) {
    run_good(m, p.segments[s].vectors, &mismatches, p.labels, nullptr, &traces[s], &enabled[s]);
    long count = 0;
    for (char c : enabled[s]) count += c;
    out << "segment " << s << " vectors " << p.segments[s].vectors.size() << " always_enabled " << count << "\n";
  }
  CaptureSim capture(m, p, init, load_latch);
  std::vector<std::pair<int, int>> blocks;
  for (size_t i = 0; i < p.list.size();) {
    if (p.list[i].frames.empty()) {
      i++;
      continue;
    }
    size_t j = i;
    while (j < p.list.size() && j - i < 64 && p.list[j].frames.size() == p.list[i].frames.size()) j++;
    blocks.push_back({(int)i, (int)(j - i)});
    i = j;
  }
  {
    std::atomic<size_t> next(0);
    auto worker = [&]() {
      for (;;) {
        size_t b = next++;
        if (b >= blocks.size()) break;
        Block k = capture.make_block(blocks[b].first, blocks[b].second);
        capture.good(k);
        capture.check(k, mismatches);
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(worker);
    for (auto &t : pool) t.join();
  }
  out << "good_check_seconds " << seconds_since(check_start) << "\n";
  out << "good_mismatches " << mismatches.count << "\n";
  for (auto &line : mismatches.lines) out << "mismatch " << line << "\n";
  if (mismatches.count) {
    out << "end\n";
    out.close();
    std::fprintf(stderr, "faultsim: the good machine disagrees with the pattern file at %ld strobes\n",
                 mismatches.count);
    return 3;
  }

  // Chain test
  std::vector<char> in_shift(m.elements.size(), 0);
  for (int g : shift_gates) in_shift[g] = 1;
  std::vector<int> order_key = locality(m, p, faults);
  SegmentResult chain;
  if (!p.segments.empty())
    run_segment(m, p.segments[0], traces[0], enabled[0], faults, in_shift, order_key, 2, threads, chain);
  out << "chain_faults " << chain.faults << " chain_groups " << chain.groups << " chain_elements_per_group "
      << (chain.groups ? chain.simulated / chain.groups : 0) << " chain_seconds " << chain.seconds << "\n";

  // Chain test again for the registers' own pins and for faults that stop a clock, split on the power-up
  // value of the registers concerned. It runs ahead of the capture patterns, which take each load from the
  // file: a stopped clock keeps its registers from shifting, so the tester fails the fault in the chain
  // test, and a capture pattern must not take the credit.
  std::vector<unsigned> passing(m.elements.size(), 0);
  if (!p.segments.empty()) passing = passing_pins(m, p.segments[0], traces[0]);
  std::vector<ClockStop> stopped = stopped_registers(m, faults, passing);
  long clock_stops = 0;
  for (const ClockStop &stop : stopped) clock_stops += !stop.flops.empty();
  SegmentResult split;
  if (!p.segments.empty())
    run_segment(m, p.segments[0], traces[0], enabled[0], faults, in_shift, order_key, 2, threads, split, true,
                &stopped);
  out << "split_faults " << split.faults << " split_groups " << split.groups << " split_seconds " << split.seconds
      << " clock_stop_faults " << clock_stops << "\n";

  // Capture and reset patterns
  auto capture_start = std::chrono::steady_clock::now();
  long fault_blocks = 0;
  for (auto &range : blocks) {
    Block k = capture.make_block(range.first, range.second);
    capture.good(k);
    std::vector<int> open;
    for (size_t i = 0; i < faults.size(); i++)
      if (!faults[i].result) open.push_back((int)i);
    if (open.empty()) break;
    fault_blocks += (long)open.size();
    std::atomic<size_t> next(0);
    auto worker = [&]() {
      FaultyRun run(m, capture);
      for (;;) {
        size_t n = next.fetch_add(1);
        if (n >= open.size()) break;
        Fault &f = faults[open[n]];
        W hit = run.run(k, f);
        if (hit) {
          f.result = 1;
          f.pattern = range.first + __builtin_ctzll(hit);
        }
      }
    };
    std::vector<std::thread> pool;
    for (int t = 0; t < threads; t++) pool.emplace_back(worker);
    for (auto &t : pool) t.join();
  }
  out << "capture_blocks " << blocks.size() << " fault_blocks " << fault_blocks << " capture_seconds "
      << seconds_since(capture_start) << "\n";

  // Later segments for the shift faults still open
  SegmentResult later;
  for (size_t s = 1; s < p.segments.size(); s++)
    run_segment(m, p.segments[s], traces[s], enabled[s], faults, in_shift, order_key, 3, threads, later);
  out << "later_faults " << later.faults << " later_groups " << later.groups << " later_seconds " << later.seconds
      << "\n";

  for (size_t i = 0; i < faults.size(); i++)
    if (faults[i].result) out << "det " << i << " " << faults[i].result << " " << faults[i].pattern << "\n";
  out << "total_seconds " << seconds_since(start) << "\n";
  out << "end\n";
  return 0;
}
