$stdout.sync = true

# THREAD CAP
# The deck asks for threads(8) itself. It is read from the flow's install as it stands and run in this engine, whose
# threads method gives it no more than $threads, so that the run shares the machine with others.
limit = $threads.to_i
raise "drc_die_run: threads must be a positive count, not #{$threads.inspect}" if limit < 1

define_singleton_method(:threads) do |*count|
  return super() if count.empty?
  given = [count.first.to_i, limit].min
  puts "drc_die_run: the deck asks for #{count.first} threads, it runs with #{given}"
  super(given)
end

# FLAT RUN
# The deck's call of deep is left out, so it keeps its own tiles(1000.um), one tile over either die or window. In deep
# mode the first latch-up check (ACTIVE.LUP.1, sized by 30 um) did not end on the bank in 45 minutes and held 25 GB,
# while flat it takes about half an hour in 2.4 GB. Flat, every marker is also reported at its place in the die.
define_singleton_method(:deep) { puts "drc_die_run: the deck asks for deep mode, it runs flat in one tile" }

# WINDOW
# A tile's run reads the die clipped to its window (the tile and its halo), in die coordinates.
if $window && !$window.empty?
  window = RBA::DBox::from_s($window)
  raise "drc_die_run: no window in #{$window.inspect}" if window.empty?
  define_singleton_method(:source) do |*args|
    layout_source = super(*args)
    return layout_source if args.empty?
    puts "drc_die_run: the die is read within #{window}"
    @def_source = layout_source.clip(window)
  end
end

# REACH GUARD
# A tile's run fails when one operation of the deck reaches further than the halo. Integers are database units in the
# deck's language, floats are micron.
$drc_die_reach = 0.0
$drc_die_halo = ($halo && !$halo.empty?) ? $halo.to_f : nil
# The module is read under a file name that the engine passes over when it names the deck's line in the log.
module DieRunReach; end
DieRunReach.module_eval(<<~'GUARD', "_drc_die_reach.rb")
  %w(sized size space width notch isolated separation enclosing enclosed overlap).each do |name|
    define_method(name) do |*args|
      args.each do |value|
        next unless value.is_a?(Numeric)
        micron = (value.is_a?(Integer) ? value * @engine.dbu : value).abs
        next if micron <= $drc_die_reach
        $drc_die_reach = micron
        if $drc_die_halo && micron > $drc_die_halo + 1e-9
          raise "drc_die_run: #{name}(#{micron} um) reaches beyond the halo of #{$drc_die_halo} um"
        end
      end
      super(*args)
    end
  end
GUARD
DRC::DRCLayer.prepend(DieRunReach)

# RULE SELECTION
# $only keeps the rules named and the derived layers that they use, $skip leaves the rules named out. A rule is known
# by the name in its output call, or for a blank name by the text before the colon. Lines are blanked, not removed, so
# the log's line numbers stay those of the deck.
def drc_die_rule_of(line)
  strings = line.scan(/\.output\(\s*"([^"]*)"\s*,?\s*"?([^"]*)/).first
  return nil unless strings
  name = strings[0].strip
  name = strings[1].split(" : ").first.to_s.strip if name.empty?
  name.split(" : ").first.strip
end

def drc_die_select(text, only, skip)
  lines = text.lines
  start = lines.index { |line| line =~ /^info\("DRC section"\)/ }
  raise "drc_die_run: the deck has no DRC section" unless start
  block = false
  assigned = {}
  kept = Array.new(lines.size, true)
  found = []
  lines.each_with_index do |line, number|
    next if number <= start
    block = true if line =~ /^if\s+OFFGRID/
    if block
      kept[number] = only.nil?
      block = false if line =~ /^end\s*$/
      next
    end
    rule = drc_die_rule_of(line)
    if rule
      found << rule
      kept[number] = only ? only.include?(rule) : !skip.include?(rule)
    elsif line =~ /^\s*\(?\s*([a-z_]\w*)(\s*,\s*([a-z_]\w*))?\s*\)?\s*=[^=]/
      [$1, $3].compact.each { |name| assigned[name] = number }
      kept[number] = only.nil?
    elsif line =~ /^\s*([a-z_]\w*)\.forget/
      kept[number] = only.nil?
    end
  end
  missing = ((only || []) + skip).uniq - found
  raise "drc_die_run: the deck has no rule #{missing.join(', ')}" unless missing.empty?
  if only
    # Derived layers that a kept line reads, and those that they read in turn.
    pending = kept.each_index.select { |number| number > start && kept[number] && drc_die_rule_of(lines[number]) }
    until pending.empty?
      number = pending.shift
      lines[number].scan(/[a-z_]\w*/).uniq.each do |name|
        source = assigned[name]
        next if source.nil? || kept[source]
        kept[source] = true
        pending << source
      end
    end
    lines.each_with_index do |line, number|
      kept[number] = true if number > start && line =~ /^\s*([a-z_]\w*)\.forget/ && kept[assigned[$1] || 0]
    end
  end
  lines.each_with_index.map { |line, number| kept[number] ? line : "\n" }.join
end

# DECK
[$deck, $in_gds].each { |path| raise "drc_die_run: no file #{path.inspect}" unless path && File.file?(path) }
raise "drc_die_run: no report file given" unless $report_file

deck = RBA::Macro::new($deck)
only = ($only && !$only.empty?) ? $only.split(",") : nil
skip = ($skip && !$skip.empty?) ? $skip.split(",") : []
text = deck.text
if only || !skip.empty?
  text = drc_die_select(text, only, skip)
  puts "drc_die_run: " + (only ? "only #{only.join(', ')}" : "all rules but #{skip.join(', ')}")
end
puts "drc_die_run: #{$deck} (#{deck.text.size} characters) on #{$in_gds}"
instance_eval(text, $deck)
puts "drc_die_run: the longest reach of one operation was #{$drc_die_reach} um"
puts "drc_die_run: the deck ran to its end with #{threads} threads"
