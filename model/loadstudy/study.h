// Load-study subcommands
#pragma once

#include <cstdint>
#include <map>
#include <string>
#include <vector>

namespace study {

// Options given as --name value
class Options {
 public:
  Options(int argc, char** argv, int first);
  std::string text(const std::string& name, const std::string& fallback) const;
  double number(const std::string& name, double fallback) const;
  bool unknown(const std::vector<std::string>& known, std::string& offending) const;

 private:
  std::map<std::string, std::string> values_;
};

int splice_churn(const Options& options);
int splice_access(const Options& options);
int hold(const Options& options);
int flood(const Options& options);
int egress(const Options& options);

}  // namespace study
