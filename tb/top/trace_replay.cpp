// Replay of the protocol models' counterexample traces as top-level cases
#include <algorithm>
#include <array>
#include <filesystem>
#include <fstream>
#include <map>
#include <memory>
#include <regex>
#include <sstream>

#include "cases.h"

namespace tb {

namespace {

constexpr Time ANSWER_TIMEOUT = 200 * US;
constexpr double TRACE_TIME_LIMIT_MS = 6.0;
// Symbols the harness picks lie at least this far apart, so a value never falls in another's window.
constexpr uint32_t SYMBOL_SPACING = 1u << 24;

struct Expression {
  std::vector<std::pair<int, std::string>> symbols;  // sign and name
  uint32_t constant = 0;
  std::string text;
};

struct Step {
  int line = 0;
  std::string verb;  // in, out, lose, none or hold
  bool client = true;
  int port = 0;
  std::string kind;
  std::map<std::string, Expression> fields;  // seq, ack, len
  std::string text;
};

struct Trace {
  std::string path;
  std::string name;
  std::string title;
  std::string level;
  std::string not_run;
  std::map<std::string, std::string> header;
  std::vector<std::string> symbols;
  std::vector<Step> steps;
  int link = -1;
  std::string error;  // the first problem found, with its line
};

const std::vector<std::string> KINDS = {"SYN", "SYN-ACK", "ACK", "DATA", "FIN", "RST"};
const std::vector<std::string> HEADER_FIELDS = {"case", "model", "found", "rule", "level", "symbols", "needs",
                                                "differs"};

std::string trim(const std::string& text) {
  size_t first = text.find_first_not_of(" \t\r");
  if (first == std::string::npos) return "";
  size_t last = text.find_last_not_of(" \t\r");
  return text.substr(first, last - first + 1);
}

bool is_symbol(const std::string& word) { return std::regex_match(word, std::regex("[A-Z][0-9]*")); }

// "C client ISN, S1 and S2 the server's first and second ISN" gives C, S1 and S2.
std::vector<std::string> parse_symbols(const std::string& text) {
  std::vector<std::string> names;
  std::stringstream items(text);
  std::string item;
  while (std::getline(items, item, ',')) {
    std::stringstream words(item);
    std::string word;
    bool expect_symbol = true;
    while (words >> word) {
      if (expect_symbol && is_symbol(word)) {
        names.push_back(word);
        expect_symbol = false;
      } else if (!expect_symbol && word == "and") {
        expect_symbol = true;
      } else {
        break;
      }
    }
  }
  return names;
}

bool parse_expression(const std::string& text, const std::vector<std::string>& symbols, Expression& expression,
                      std::string& problem) {
  expression = Expression{};
  expression.text = text;
  static const std::regex term("([+-]?)([A-Z][0-9]*|[0-9]+)");
  size_t at = 0;
  for (auto it = std::sregex_iterator(text.begin(), text.end(), term); it != std::sregex_iterator(); ++it) {
    if (size_t(it->position()) != at || (at > 0 && (*it)[1].length() == 0)) break;
    int sign = (*it)[1] == "-" ? -1 : 1;
    std::string operand = (*it)[2];
    if (std::isdigit(uint8_t(operand[0]))) {
      uint32_t number = uint32_t(std::stoul(operand));
      expression.constant += sign > 0 ? number : uint32_t(0u - number);
    } else {
      if (std::find(symbols.begin(), symbols.end(), operand) == symbols.end()) {
        problem = "symbol " + operand + " is not declared";
        return false;
      }
      expression.symbols.push_back({sign, operand});
    }
    at += size_t(it->length());
  }
  if (at != text.size() || text.empty()) {
    problem = "cannot read the value '" + text + "'";
    return false;
  }
  return true;
}

bool parse_step(const std::string& verb, const std::string& rest, Trace& trace, Step& step, std::string& problem) {
  std::stringstream words(rest);
  std::string side, kind;
  int port = -1;
  if (!(words >> side >> port >> kind)) {
    problem = "expected a port side, a port number and a kind";
    return false;
  }
  if (side != "client" && side != "server") {
    problem = "unknown port side '" + side + "'";
    return false;
  }
  step.client = side == "client";
  if (port < 0 || port >= PORTS || (port < LINKS) != step.client) {
    problem = "port " + std::to_string(port) + " is not a " + side + " port";
    return false;
  }
  int link = port % LINKS;
  if (trace.link >= 0 && trace.link != link) {
    problem = "port " + std::to_string(port) + " is not on link " + std::to_string(trace.link);
    return false;
  }
  trace.link = link;
  step.port = port;
  if (std::find(KINDS.begin(), KINDS.end(), kind) == KINDS.end()) {
    problem = "unknown frame kind '" + kind + "'";
    return false;
  }
  step.kind = kind;
  std::string field;
  while (words >> field) {
    size_t equals = field.find('=');
    std::string key = field.substr(0, equals);
    if (equals == std::string::npos || (key != "seq" && key != "ack" && key != "len")) {
      problem = "unknown field '" + field + "'";
      return false;
    }
    if (step.fields.count(key)) {
      problem = "field " + key + " given twice";
      return false;
    }
    if (!parse_expression(field.substr(equals + 1), trace.symbols, step.fields[key], problem)) return false;
  }
  if (verb == "none" && !step.fields.empty()) {
    problem = "a none line names a kind only";
    return false;
  }
  if (verb == "in") {
    if (kind == "SYN" && step.fields.count("ack")) {
      problem = "a SYN carries no acknowledgment";
      return false;
    }
    if (!step.fields.count("seq")) {
      problem = "an in frame needs seq";
      return false;
    }
    if ((kind == "SYN-ACK" || kind == "ACK") && !step.fields.count("ack")) {
      problem = "a " + kind + " needs ack";
      return false;
    }
    if (kind == "DATA" && !step.fields.count("len")) {
      problem = "a DATA frame needs len";
      return false;
    }
  }
  return true;
}

Trace read_trace(const std::string& path) {
  Trace trace;
  trace.path = path;
  trace.name = std::filesystem::path(path).stem().string();
  std::ifstream file(path);
  if (!file) {
    trace.error = "cannot read " + path;
    return trace;
  }
  std::string raw;
  int number = 0;
  bool in_steps = false;
  while (std::getline(file, raw)) {
    ++number;
    std::string line = trim(raw);
    if (line.empty()) continue;
    if (line[0] == '#') {
      if (trace.title.empty() && !in_steps && trace.header.empty()) trace.title = trim(line.substr(1));
      continue;
    }
    size_t space = line.find_first_of(" \t");
    std::string verb = line.substr(0, space);
    std::string rest = space == std::string::npos ? "" : trim(line.substr(space));
    std::string problem;
    if (std::find(HEADER_FIELDS.begin(), HEADER_FIELDS.end(), verb) != HEADER_FIELDS.end()) {
      if (in_steps) problem = "header field " + verb + " after the first step";
      else if (trace.header.count(verb)) problem = "header field " + verb + " given twice";
      else if (rest.empty()) problem = "header field " + verb + " is empty";
      trace.header[verb] = rest;
      if (verb == "symbols") trace.symbols = parse_symbols(rest);
    } else if (verb == "cycle" || verb == "check") {
      in_steps = true;
      if (trace.header["level"] != "unit") problem = "a '" + verb + "' line belongs to a unit-level trace";
    } else if (verb == "hold") {
      in_steps = true;
      Step step;
      step.line = number;
      step.verb = verb;
      step.text = rest;
      trace.steps.push_back(step);
    } else if (verb == "in" || verb == "out" || verb == "lose" || verb == "none") {
      in_steps = true;
      Step step;
      step.line = number;
      step.verb = verb;
      step.text = line;
      if (parse_step(verb, rest, trace, step, problem)) trace.steps.push_back(step);
    } else {
      problem = "unknown line '" + line + "'";
    }
    if (!problem.empty() && trace.error.empty())
      trace.error = trace.name + ".txt line " + std::to_string(number) + ": " + problem;
  }

  trace.level = trace.header["level"];
  if (trace.error.empty()) {
    if (trace.level != "top" && trace.level != "unit")
      trace.error = trace.name + ".txt: level is '" + trace.level + "', not top or unit";
    else if (trace.header["case"] != trace.name)
      trace.error = trace.name + ".txt: case field '" + trace.header["case"] + "' does not name its file";
    else if (trace.level == "top" && trace.steps.empty())
      trace.error = trace.name + ".txt: no steps";
    else if (trace.level == "top" && trace.symbols.empty())
      trace.error = trace.name + ".txt: no symbols declared";
  }
  if (trace.header.count("needs")) trace.not_run = "needs " + trace.header["needs"];
  if (trace.header.count("differs"))
    trace.not_run += (trace.not_run.empty() ? "" : "; ") + std::string("built design differs: ") +
                     trace.header["differs"];
  return trace;
}

std::string kind_of(const Segment& s) {
  if ((s.flags & FLAG_SYN) && (s.flags & FLAG_ACK)) return "SYN-ACK";
  if (s.flags & FLAG_SYN) return "SYN";
  if (s.flags & FLAG_RST) return "RST";
  if (s.flags & FLAG_FIN) return "FIN";
  if (!s.payload.empty()) return "DATA";
  if (s.flags & FLAG_ACK) return "ACK";
  return "no kind";
}

class Replay {
 public:
  // The case files give the flow as client 10.0.0.1:40000 and server 10.0.4.1:80 on link 0.
  Replay(Bench& bench, const Trace& trace) : bench_(bench), trace_(trace), flow_(bench, trace.link, 1) {
    flow_.client_ip = ipv4(10, 0, uint8_t(trace.link), 1);
    flow_.server_ip = ipv4(10, 0, uint8_t(trace.link + LINKS), 1);
    flow_.client_tcp = 40000;
    flow_.server_tcp = 80;
  }

  void run() {
    bench_.note("replay of " + trace_.name + ": " + trace_.title);
    if (trace_.header.count("rule")) bench_.note("rule: " + trace_.header.at("rule"));
    bench_.power_up();
    bench_.configure();
    for (int p = 0; p < PORTS; ++p) cursor_[p] = mark_at_input_[p] = bench_.transmit_mark(p);

    for (const Step& step : trace_.steps) {
      if (step.verb == "hold") {
        bench_.note("stage direction, not enforced: " + step.text);
      } else if (step.verb == "in") {
        send(step);
      } else if (step.verb == "out") {
        expect(step);
      } else if (step.verb == "lose") {
        lose(step);
      } else if (step.verb == "none") {
        absent_.push_back({step, mark_at_input_[step.port]});
      }
    }

    bench_.wait_quiet(1 * MS);
    check_absent();
    for (int p = 0; p < PORTS; ++p) {
      auto& records = bench_.transmitted(p);
      for (size_t i = cursor_[p]; i < records.size(); ++i) {
        Segment s;
        if (of_flow(records[i], s))
          bench_.fail("trace", "port " + std::to_string(p) + " sent a frame of the flow after the trace's last "
                      "frame there: " + describe(records[i].data));
      }
    }
    allow_either_class();
    std::string values;
    for (auto& [name, value] : bound_) {
      char text[32];
      snprintf(text, sizeof text, "%s%s=%08x", values.empty() ? "" : " ", name.c_str(), value);
      values += text;
    }
    bench_.note("trace replayed to its end, symbols " + values);
  }

 private:
  std::string where(const Step& step) const {
    return trace_.name + ".txt line " + std::to_string(step.line) + " '" + step.text + "'";
  }

  // A miss ends the replay, after the frames that the trace's none lines so far rule out.
  [[noreturn]] void stop(const Step& step, const std::string& problem) {
    bench_.fail("trace", where(step) + ": " + problem);
    check_absent();
    throw CaseAbort("trace step");
  }

  void check_absent() {
    for (auto& [step, from] : absent_) {
      auto& records = bench_.transmitted(step.port);
      for (size_t i = from; i < records.size(); ++i) {
        Segment s;
        if (of_flow(records[i], s) && kind_of(s) == step.kind)
          bench_.fail("trace", where(step) + ": the design sent " + describe(records[i].data));
      }
    }
    absent_.clear();
  }

  // Unbound symbols of a frame that enters the proxy are the harness's to pick.
  void choose(const Expression& expression) {
    for (auto& [sign, name] : expression.symbols) {
      if (bound_.count(name)) continue;
      uint32_t value;
      bool near;
      do {
        value = uint32_t(bench_.random()());
        near = false;
        for (auto& [other, taken] : bound_)
          near = near || uint32_t(value - taken) < SYMBOL_SPACING || uint32_t(taken - value) < SYMBOL_SPACING;
      } while (near);
      bound_[name] = value;
      char text[64];
      snprintf(text, sizeof text, "symbol %s picked as %08x", name.c_str(), value);
      bench_.note(text);
    }
  }

  uint32_t value(const Expression& expression) const {
    uint32_t sum = expression.constant;
    for (auto& [sign, name] : expression.symbols) sum += sign > 0 ? bound_.at(name) : uint32_t(0u - bound_.at(name));
    return sum;
  }

  // Compares a field with what the design sent, binding the field's one unbound symbol if it has one.
  bool settle(const Step& step, const Expression& expression, uint32_t seen) {
    std::vector<std::pair<int, std::string>> unbound;
    for (auto& term : expression.symbols)
      if (!bound_.count(term.second)) unbound.push_back(term);
    if (unbound.size() > 1) stop(step, "more than one unbound symbol in " + expression.text);
    if (unbound.empty()) return value(expression) == seen;
    auto [sign, name] = unbound.front();
    uint32_t rest = expression.constant;
    for (auto& [other_sign, other] : expression.symbols)
      if (other != name) rest += other_sign > 0 ? bound_.at(other) : uint32_t(0u - bound_.at(other));
    bound_[name] = sign > 0 ? seen - rest : rest - seen;
    char text[64];
    snprintf(text, sizeof text, "symbol %s bound to %08x from the design", name.c_str(), bound_[name]);
    bench_.note(text);
    return true;
  }

  // Client data sent after the server's SYN-ACK of a flow that held data may meet the insert or
  // the replay and join the chain, or find it drained and be spliced. The flow model answers the
  // insert and replays at once, so it always finds the entry and splices the data; the counters
  // that tell the two apart get a range for each such segment.
  void allow_either_class() {
    bool held = false, answered = false;
    uint64_t either = 0;
    for (const Step& step : trace_.steps) {
      if (step.verb != "in") continue;
      if (!step.client && step.kind == "SYN-ACK") answered = true;
      if (step.client && step.kind == "DATA") {
        if (!answered) held = true;
        else if (held) ++either;
      }
    }
    if (either == 0) return;
    const int l = trace_.link;
    auto allow = [&](int index, uint64_t below, uint64_t above) {
      uint64_t value = bench_.model().counter(index);
      bench_.allow_counter(index, value - std::min(value, below), value + above);
    };
    const uint64_t segments = 12 * either;  // a held frame of up to 1,532 bytes is at most 12 chunks
    allow(counter::port(l, counter::SPLICED), either, 0);
    allow(counter::lookup(counter::HITS), either, 0);
    allow(counter::port(l, counter::CONSUMED), 0, either);
    allow(counter::port(l + LINKS, counter::LOCAL_SENT), 0, segments);
    allow(counter::link(l, counter::DATA_HELD), 0, either);
    allow(counter::link(l, counter::REPLAY_SEGMENTS), 0, segments);
    allow(counter::hold(counter::FRAMES_WRITTEN), 0, either);
    allow(counter::hold(counter::FRAMES_REPLAYED), 0, either);
    allow(counter::hold(counter::CELLS_TAKEN), 0, 3 * either);
    allow(counter::hold(counter::CELLS_FREED), 0, 3 * either);
    bench_.note(std::to_string(either) + " client data segment(s) may have joined the replay: counters given a range");
  }

  bool of_flow(const TransmitRecord& record, Segment& s) const {
    if (!parse_segment(record.data, s) || s.protocol != 6) return false;
    bool from_client = s.source_ip == flow_.client_ip && s.source_port == flow_.client_tcp &&
                       s.destination_ip == flow_.server_ip && s.destination_port == flow_.server_tcp;
    bool from_server = s.source_ip == flow_.server_ip && s.source_port == flow_.server_tcp &&
                       s.destination_ip == flow_.client_ip && s.destination_port == flow_.client_tcp;
    return from_client || from_server;
  }

  void send(const Step& step) {
    for (auto& [key, expression] : step.fields) choose(expression);
    uint32_t sequence = value(step.fields.at("seq"));
    bool acknowledges = step.fields.count("ack") > 0;
    size_t length = step.fields.count("len") ? value(step.fields.at("len")) : 0;
    uint8_t flags = step.kind == "SYN"       ? FLAG_SYN
                    : step.kind == "SYN-ACK" ? FLAG_SYN
                    : step.kind == "DATA"    ? FLAG_PSH
                    : step.kind == "FIN"     ? FLAG_FIN
                    : step.kind == "RST"     ? FLAG_RST
                                             : 0;
    if (acknowledges) flags |= FLAG_ACK;

    if (step.client) flow_.client_next = sequence;
    else flow_.server_next = sequence;
    Segment s = step.client ? flow_.from_client(flags, length) : flow_.from_server(flags, length);
    s.sequence = sequence;
    s.acknowledgment = acknowledges ? value(step.fields.at("ack")) : 0;
    if (flags & FLAG_SYN) s.mss = 1460;

    for (int p = 0; p < PORTS; ++p) mark_at_input_[p] = bench_.transmit_mark(p);
    last_input_ = step.client ? flow_.send_client(s) : flow_.send_server(s);
    bench_.note("sent " + step.text + ": " + describe(build_segment(s)));
  }

  void expect(const Step& step) {
    if (last_input_ >= 0)
      bench_.run_until([&] { return bench_.input(last_input_).sent; }, 2 * MS, where(step) + ": last frame entering");
    Time limit = bench_.now() + ANSWER_TIMEOUT;
    auto& records = bench_.transmitted(step.port);
    Segment s;
    size_t found = SIZE_MAX;
    while (found == SIZE_MAX) {
      for (size_t i = cursor_[step.port]; i < records.size() && found == SIZE_MAX; ++i)
        if (of_flow(records[i], s)) found = i;
      if (found != SIZE_MAX) break;
      if (bench_.now() >= limit)
        stop(step, "no frame of the flow on port " + std::to_string(step.port) + " within " +
                       std::to_string(to_us(ANSWER_TIMEOUT)) + " us");
      bench_.run_for(1 * US);
    }
    cursor_[step.port] = found + 1;

    std::string problem;
    if (kind_of(s) != step.kind) problem = "kind " + kind_of(s);
    uint32_t seen[3] = {s.sequence, s.acknowledgment, uint32_t(s.payload.size())};
    const char* keys[3] = {"seq", "ack", "len"};
    for (int i = 0; i < 3 && problem.empty(); ++i) {
      auto field = step.fields.find(keys[i]);
      if (field != step.fields.end() && !settle(step, field->second, seen[i])) {
        char text[96];
        snprintf(text, sizeof text, "%s %08x, the trace gives %08x", keys[i], seen[i], value(field->second));
        problem = text;
      }
    }
    if (!problem.empty()) stop(step, "the design sent " + problem + ": " + describe(records[found].data));
    bench_.note("seen " + step.text + ": " + describe(records[found].data));
  }

  // The trace's end loses a frame that the proxy did send, so it must be among those already seen.
  void lose(const Step& step) {
    auto& records = bench_.transmitted(step.port);
    for (size_t i = 0; i < cursor_[step.port]; ++i) {
      Segment s;
      if (!of_flow(records[i], s) || kind_of(s) != step.kind) continue;
      bool same = true;
      uint32_t seen[3] = {s.sequence, s.acknowledgment, uint32_t(s.payload.size())};
      const char* keys[3] = {"seq", "ack", "len"};
      for (int k = 0; k < 3; ++k) {
        auto field = step.fields.find(keys[k]);
        if (field != step.fields.end()) {
          for (auto& term : field->second.symbols)
            if (!bound_.count(term.second)) stop(step, "unbound symbol " + term.second);
          same = same && value(field->second) == seen[k];
        }
      }
      if (same) {
        bench_.note("stage direction: the " + std::string(step.client ? "client" : "server") + " loses " +
                    describe(records[i].data));
        return;
      }
    }
    stop(step, "names no frame that the design sent");
  }

  Bench& bench_;
  const Trace& trace_;
  TcpFlow flow_;
  std::map<std::string, uint32_t> bound_;
  std::array<size_t, PORTS> cursor_{};
  std::array<size_t, PORTS> mark_at_input_{};
  int last_input_ = -1;
  std::vector<std::pair<Step, size_t>> absent_;
};

}  // namespace

CaseInfo trace_case(const std::string& path) {
  auto trace = std::make_shared<Trace>(read_trace(path));
  CaseInfo info;
  info.name = trace->name;
  info.summary = "protocol-model trace: " + (trace->title.empty() ? trace->name : trace->title);
  info.time_limit_ms = TRACE_TIME_LIMIT_MS;
  if (trace->error.empty() && trace->level != "top")
    trace->error = trace->name + ".txt: a trace of level " + trace->level + " is not replayed at the top level";
  if (trace->error.empty()) info.not_run = trace->not_run;
  info.run = [trace](Bench& bench) {
    if (!trace->error.empty()) {
      bench.fail("trace", trace->error);
      throw CaseAbort("trace file");
    }
    Replay(bench, *trace).run();
  };
  return info;
}

// Every trace of level top becomes a case named after its file. A trace that cannot be read is
// registered too, so that it fails when run instead of dropping out of the list.
void register_trace_cases(const std::string& directory) {
  std::vector<std::string> paths;
  std::error_code error;
  for (auto& entry : std::filesystem::directory_iterator(directory, error))
    if (entry.path().extension() == ".txt") paths.push_back(entry.path().string());
  if (error || paths.empty()) {
    CaseInfo info;
    info.name = "protocol_traces";
    info.summary = "traces of the protocol models";
    info.time_limit_ms = 1;
    info.run = [directory](Bench& bench) { bench.fail("trace", "no trace files in " + directory); };
    case_registry().push_back(info);
    return;
  }
  std::sort(paths.begin(), paths.end());
  for (auto& path : paths) {
    Trace trace = read_trace(path);
    if (trace.error.empty() && trace.level == "unit") continue;
    case_registry().push_back(trace_case(path));
  }
}

}  // namespace tb
