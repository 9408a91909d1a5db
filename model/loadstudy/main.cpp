// Load-study driver
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <stdexcept>

#include "study.h"

namespace study {

Options::Options(int argc, char** argv, int first) {
  for (int i = first; i < argc; ++i) {
    if (std::strncmp(argv[i], "--", 2) != 0 || i + 1 >= argc) {
      throw std::runtime_error(std::string("expected --name value, got ") + argv[i]);
    }
    values_[argv[i] + 2] = argv[i + 1];
    ++i;
  }
}

std::string Options::text(const std::string& name, const std::string& fallback) const {
  const auto found = values_.find(name);
  return found == values_.end() ? fallback : found->second;
}

double Options::number(const std::string& name, double fallback) const {
  const auto found = values_.find(name);
  if (found == values_.end()) return fallback;
  char* end = nullptr;
  const double value = std::strtod(found->second.c_str(), &end);
  if (end == found->second.c_str() || *end != '\0') throw std::runtime_error("not a number: --" + name);
  return value;
}

bool Options::unknown(const std::vector<std::string>& known, std::string& offending) const {
  for (const auto& [name, value] : values_) {
    bool listed = false;
    for (const std::string& candidate : known) listed |= candidate == name;
    if (!listed) {
      offending = name;
      return true;
    }
  }
  return false;
}

}  // namespace study

namespace {

void usage() {
  std::fprintf(stderr,
               "usage: loadstudy <study> [--option value ...]\n"
               "  splice-churn   --variant ipv4|dual [--flows N] [--churn N] [--seed N] [--lookup not-held|no-tag-match]\n"
               "                 [--relocation-depth 2|1]\n"
               "  splice-access  --variant ipv4|dual [--flows N] [--seed N] [--lookup not-held|no-tag-match]\n"
               "                 [--relocation-depth 2|1]\n"
               "  hold           [--quota N] [--flow-limit N] [--bucket N]\n"
               "  flood          [--seconds N] [--seed N] [--contexts N] [--queue N] [--local-buffer N]\n"
               "  egress         [--seconds N] [--seed N] [--local-buffer N] [--slack-us N] [--ppm N]\n");
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    usage();
    return 2;
  }
  const std::string name = argv[1];
  try {
    const study::Options options(argc, argv, 2);
    if (name == "splice-churn") return study::splice_churn(options);
    if (name == "splice-access") return study::splice_access(options);
    if (name == "hold") return study::hold(options);
    if (name == "flood") return study::flood(options);
    if (name == "egress") return study::egress(options);
  } catch (const std::exception& error) {
    std::fprintf(stderr, "loadstudy: %s\n", error.what());
    return 2;
  }
  usage();
  return 2;
}
