package fde_tb_pkg;

  localparam int LANES = 8;
  localparam int BLOCK_SAMPLES = 512;
  localparam int BLOCK_SYMBOLS = 448;

  localparam logic [1:0] CHECK_EXACT = 2'd0;
  localparam logic [1:0] CHECK_SUBSEQ = 2'd1;
  localparam logic [1:0] CHECK_COUNT = 2'd2;
  localparam logic [1:0] CHECK_NONE = 2'd3;

  // RUN AND CASE SELECTION

  function automatic string test_name();
    string name;
    if (!$value$plusargs("test=%s", name))
      name = "workload";
    return name;
  endfunction

  function automatic string case_dir();
    string name;
    string test;
    if (!$value$plusargs("case=%s", name)) begin
      test = test_name();
      if (test == "random_ready")
        name = "workload";
      else
        name = test;
    end
    return {"tests/cases/", name};
  endfunction

  function automatic string case_file(string file);
    return {case_dir(), "/", file};
  endfunction

  // TOKENS

  function automatic bit is_space(byte character);
    return character == 8'd32 || character == 8'd9 || character == 8'd10 || character == 8'd13;
  endfunction

  function automatic int token_count(string line);
    int count = 0;
    bit in_token = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (is_space(line[i]))
        in_token = 0;
      else if (!in_token) begin
        in_token = 1;
        count++;
      end
    end
    return count;
  endfunction

  function automatic int token_start(string line, int index);
    int count = -1;
    bit in_token = 0;
    for (int i = 0; i < line.len(); i++) begin
      if (is_space(line[i]))
        in_token = 0;
      else if (!in_token) begin
        in_token = 1;
        count++;
        if (count == index)
          return i;
      end
    end
    return -1;
  endfunction

  function automatic string token(string line, int index);
    int first;
    int last;
    first = token_start(line, index);
    if (first < 0)
      return "";
    last = first;
    while (last + 1 < line.len() && !is_space(line[last + 1]))
      last++;
    return line.substr(first, last);
  endfunction

  // Text from a token to the end of the line, for labels with spaces.
  function automatic string rest_of_line(string line, int index);
    int first;
    int last;
    first = token_start(line, index);
    if (first < 0)
      return "";
    last = line.len() - 1;
    while (last > first && is_space(line[last]))
      last--;
    return line.substr(first, last);
  endfunction

  function automatic bit is_comment(string line);
    string head;
    head = token(line, 0);
    return head.len() == 0 || head[0] == "#";
  endfunction

  // NUMBERS

  // Bit 64 is set when the text is a hex number of at most 16 digits.
  function automatic logic [64:0] hex_value(string text);
    int          first = 0;
    int          digits = 0;
    byte         character;
    logic [3:0]  digit;
    logic [63:0] value;
    value = '0;
    if (text.len() > 2 && text[0] == "0" && (text[1] == "x" || text[1] == "X"))
      first = 2;
    for (int i = first; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9")
        digit = 4'(character - 8'd48);
      else if (character >= "a" && character <= "f")
        digit = 4'(character - 8'd87);
      else if (character >= "A" && character <= "F")
        digit = 4'(character - 8'd55);
      else if (character == "_")
        continue;
      else
        return '0;
      value = {value[59:0], digit};
      digits++;
    end
    return {digits > 0 && digits <= 16, value};
  endfunction

  function automatic bit hex_fits(string text, logic [63:0] limit);
    logic [64:0] parsed;
    parsed = hex_value(text);
    return parsed[64] && parsed[63:0] <= limit;
  endfunction

  function automatic logic [63:0] hex_of(string text);
    logic [64:0] parsed;
    parsed = hex_value(text);
    return parsed[63:0];
  endfunction

  // Unsigned decimal, for cycle counts.
  function automatic bit is_decimal(string text);
    if (text.len() == 0 || text.len() > 9)
      return 0;
    for (int i = 0; i < text.len(); i++)
      if (text[i] < "0" || text[i] > "9")
        return 0;
    return 1;
  endfunction

  function automatic bit is_number(string text);
    int  digits = 0;
    byte character;
    for (int i = 0; i < text.len(); i++) begin
      character = text[i];
      if (character >= "0" && character <= "9")
        digits++;
      else if (!(character == "." || character == "-" || character == "+" || character == "e" || character == "E"))
        return 0;
    end
    return digits > 0;
  endfunction

  // PARAMS.TXT

  // Value text of a key, or an empty string when the file or the key is missing.
  function automatic string param_text(string key);
    int    fd;
    string line;
    string value;
    value = "";
    fd = $fopen(case_file("params.txt"), "r");
    if (fd == 0)
      return "";
    while (value == "" && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      if (!is_comment(line) && token(line, 0) == key) begin
        if (token_count(line) == 2)
          value = token(line, 1);
        else
          value = "?";
      end
    end
    $fclose(fd);
    return value;
  endfunction

  // 1 for a number, 0 for a missing key, -1 for a value that does not parse.
  function automatic int param_status(string key);
    string text;
    text = param_text(key);
    if (text == "")
      return 0;
    return is_number(text) ? 1 : -1;
  endfunction

  function automatic real param_value(string key);
    string text;
    text = param_text(key);
    return is_number(text) ? text.atoreal() : 0.0;
  endfunction

  function automatic bit params_present();
    int fd;
    fd = $fopen(case_file("params.txt"), "r");
    if (fd == 0)
      return 0;
    $fclose(fd);
    return 1;
  endfunction

  function automatic bit readme_says(string word);
    int    fd;
    string line;
    bit    found = 0;
    fd = $fopen(case_file("README.txt"), "r");
    if (fd == 0)
      return 0;
    while (!found && !$feof(fd)) begin
      line = "";
      if ($fgets(line, fd) == 0)
        break;
      for (int i = 0; i < token_count(line); i++)
        if (token(line, i) == word)
          found = 1;
    end
    $fclose(fd);
    return found;
  endfunction

  // FCLK TIMING

  function automatic real fclk_ppm();
    real ppm;
    if ($value$plusargs("fclk_ppm=%f", ppm))
      return ppm;
    return param_value("fclk_ppm");
  endfunction

  // Nominal period in ps, or 0 when params.txt does not give it.
  function automatic real fclk_nominal_ps();
    real period;
    period = param_value("fclk_period_ps");
    return period > 0.0 ? period : 0.0;
  endfunction

  function automatic real fclk_period_ns();
    return fclk_nominal_ps() / (1.0 + fclk_ppm() * 1.0e-6) / 1000.0;
  endfunction

  // Phase of the first rising edge after time 0, in ns.
  function automatic real fclk_phase_ns(int lane);
    real phase;
    real shift;
    real period;
    period = fclk_nominal_ps();
    if (!$value$plusargs($sformatf("fclk_phase_ps_%0d=%%f", lane), phase))
      phase = param_value($sformatf("fclk_phase_ps_%0d", lane));
    if (!$value$plusargs("fclk_phase_shift_ps=%f", shift))
      shift = 0.0;
    phase = phase + shift;
    while (period > 0.0 && phase >= period)
      phase = phase - period;
    return phase / 1000.0;
  endfunction

endpackage
